read_db $::env(IN)
set block [ord::get_db_block]
set core [$block getCoreArea]

# Lowest standard cell other than fill down onto the south core edge
set lowest ""
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [string match sg13g2_fill_* [$master getName]]} {
        continue
    }
    if {$lowest eq "" || [[$inst getBBox] yMin] < [[$lowest getBBox] yMin]} {
        set lowest $inst
    }
}
lassign [$lowest getLocation] x y
$lowest setLocation $x [$core yMin]
puts "[$lowest getName] moved from y = $y to [$core yMin]"

write_db $::env(OUT)
