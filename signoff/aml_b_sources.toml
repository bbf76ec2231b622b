# Generated from the final DEF of revision B cut from r19 by python3 signoff/sources.py BUILD/6_final.def --out signoff/aml_b_sources.toml, do not edit
# Sign-off feeds each rail where a TopMetal2 strap of the chip (10 um, 151.2 um
# pitch per net) crosses one of its TopMetal1 straps
[power]
sources.VDD = [
    ["TopMetal1", 67.880, 1629.180],
    ["TopMetal1", 67.880, 1477.980],
    ["TopMetal1", 67.880, 1326.780],
    ["TopMetal1", 67.880, 1175.580],
    ["TopMetal1", 67.880, 1024.380],
    ["TopMetal1", 67.880, 873.180],
    ["TopMetal1", 67.880, 721.980],
    ["TopMetal1", 67.880, 570.780],
    ["TopMetal1", 67.880, 419.580],
    ["TopMetal1", 67.880, 268.380],
    ["TopMetal1", 143.480, 1629.180],
    ["TopMetal1", 143.480, 1477.980],
    ["TopMetal1", 143.480, 1326.780],
    ["TopMetal1", 143.480, 1175.580],
    ["TopMetal1", 143.480, 1024.380],
    ["TopMetal1", 143.480, 873.180],
    ["TopMetal1", 143.480, 721.980],
    ["TopMetal1", 143.480, 570.780],
    ["TopMetal1", 143.480, 419.580],
    ["TopMetal1", 143.480, 268.380],
    ["TopMetal1", 219.080, 1629.180],
    ["TopMetal1", 219.080, 1477.980],
    ["TopMetal1", 219.080, 1326.780],
    ["TopMetal1", 219.080, 1175.580],
    ["TopMetal1", 219.080, 1024.380],
    ["TopMetal1", 219.080, 873.180],
    ["TopMetal1", 219.080, 721.980],
    ["TopMetal1", 219.080, 570.780],
    ["TopMetal1", 219.080, 419.580],
    ["TopMetal1", 219.080, 268.380],
    ["TopMetal1", 294.680, 1629.180],
    ["TopMetal1", 294.680, 1477.980],
    ["TopMetal1", 294.680, 1326.780],
    ["TopMetal1", 294.680, 1175.580],
    ["TopMetal1", 294.680, 1024.380],
    ["TopMetal1", 294.680, 873.180],
    ["TopMetal1", 294.680, 721.980],
    ["TopMetal1", 294.680, 570.780],
    ["TopMetal1", 294.680, 419.580],
    ["TopMetal1", 294.680, 268.380],
    ["TopMetal1", 370.280, 1629.180],
    ["TopMetal1", 370.280, 1477.980],
    ["TopMetal1", 370.280, 1326.780],
    ["TopMetal1", 370.280, 1175.580],
    ["TopMetal1", 370.280, 1024.380],
    ["TopMetal1", 370.280, 873.180],
    ["TopMetal1", 370.280, 721.980],
    ["TopMetal1", 370.280, 570.780],
    ["TopMetal1", 370.280, 419.580],
    ["TopMetal1", 370.280, 268.380],
    ["TopMetal1", 445.880, 1629.180],
    ["TopMetal1", 445.880, 1477.980],
    ["TopMetal1", 445.880, 1326.780],
    ["TopMetal1", 445.880, 1175.580],
    ["TopMetal1", 445.880, 1024.380],
    ["TopMetal1", 445.880, 873.180],
    ["TopMetal1", 445.880, 721.980],
    ["TopMetal1", 445.880, 570.780],
    ["TopMetal1", 445.880, 419.580],
    ["TopMetal1", 445.880, 268.380],
    ["TopMetal1", 521.480, 1629.180],
    ["TopMetal1", 521.480, 1477.980],
    ["TopMetal1", 521.480, 1326.780],
    ["TopMetal1", 521.480, 1175.580],
    ["TopMetal1", 521.480, 1024.380],
    ["TopMetal1", 521.480, 873.180],
    ["TopMetal1", 521.480, 721.980],
    ["TopMetal1", 521.480, 570.780],
    ["TopMetal1", 521.480, 419.580],
    ["TopMetal1", 521.480, 268.380],
    ["TopMetal1", 597.080, 1629.180],
    ["TopMetal1", 597.080, 1477.980],
    ["TopMetal1", 597.080, 1326.780],
    ["TopMetal1", 597.080, 1175.580],
    ["TopMetal1", 597.080, 1024.380],
    ["TopMetal1", 597.080, 873.180],
    ["TopMetal1", 597.080, 721.980],
    ["TopMetal1", 597.080, 570.780],
    ["TopMetal1", 597.080, 419.580],
    ["TopMetal1", 597.080, 268.380],
    ["TopMetal1", 672.680, 1629.180],
    ["TopMetal1", 672.680, 1477.980],
    ["TopMetal1", 672.680, 1326.780],
    ["TopMetal1", 672.680, 1175.580],
    ["TopMetal1", 672.680, 1024.380],
    ["TopMetal1", 672.680, 873.180],
    ["TopMetal1", 672.680, 721.980],
    ["TopMetal1", 672.680, 570.780],
    ["TopMetal1", 672.680, 419.580],
    ["TopMetal1", 672.680, 268.380],
    ["TopMetal1", 748.280, 1629.180],
    ["TopMetal1", 748.280, 1477.980],
    ["TopMetal1", 748.280, 1326.780],
    ["TopMetal1", 748.280, 1175.580],
    ["TopMetal1", 748.280, 1024.380],
    ["TopMetal1", 748.280, 873.180],
    ["TopMetal1", 748.280, 721.980],
    ["TopMetal1", 748.280, 570.780],
    ["TopMetal1", 748.280, 419.580],
    ["TopMetal1", 748.280, 268.380],
    ["TopMetal1", 823.880, 1629.180],
    ["TopMetal1", 823.880, 1477.980],
    ["TopMetal1", 823.880, 1326.780],
    ["TopMetal1", 823.880, 1175.580],
    ["TopMetal1", 823.880, 1024.380],
    ["TopMetal1", 823.880, 873.180],
    ["TopMetal1", 823.880, 721.980],
    ["TopMetal1", 823.880, 570.780],
    ["TopMetal1", 823.880, 419.580],
    ["TopMetal1", 823.880, 268.380],
    ["TopMetal1", 899.480, 1629.180],
    ["TopMetal1", 899.480, 1477.980],
    ["TopMetal1", 899.480, 1326.780],
    ["TopMetal1", 899.480, 1175.580],
    ["TopMetal1", 899.480, 1024.380],
    ["TopMetal1", 899.480, 873.180],
    ["TopMetal1", 899.480, 721.980],
    ["TopMetal1", 899.480, 570.780],
    ["TopMetal1", 899.480, 419.580],
    ["TopMetal1", 899.480, 268.380],
    ["TopMetal1", 975.080, 1629.180],
    ["TopMetal1", 975.080, 1477.980],
    ["TopMetal1", 975.080, 1326.780],
    ["TopMetal1", 975.080, 1175.580],
    ["TopMetal1", 975.080, 1024.380],
    ["TopMetal1", 975.080, 873.180],
    ["TopMetal1", 975.080, 721.980],
    ["TopMetal1", 975.080, 570.780],
    ["TopMetal1", 975.080, 419.580],
    ["TopMetal1", 975.080, 268.380],
    ["TopMetal1", 1050.680, 1629.180],
    ["TopMetal1", 1050.680, 1477.980],
    ["TopMetal1", 1050.680, 1326.780],
    ["TopMetal1", 1050.680, 1175.580],
    ["TopMetal1", 1050.680, 1024.380],
    ["TopMetal1", 1050.680, 873.180],
    ["TopMetal1", 1050.680, 721.980],
    ["TopMetal1", 1050.680, 570.780],
    ["TopMetal1", 1050.680, 419.580],
    ["TopMetal1", 1050.680, 268.380],
    ["TopMetal1", 1126.280, 1629.180],
    ["TopMetal1", 1126.280, 1477.980],
    ["TopMetal1", 1126.280, 1326.780],
    ["TopMetal1", 1126.280, 1175.580],
    ["TopMetal1", 1126.280, 1024.380],
    ["TopMetal1", 1126.280, 873.180],
    ["TopMetal1", 1126.280, 721.980],
    ["TopMetal1", 1126.280, 570.780],
    ["TopMetal1", 1126.280, 419.580],
    ["TopMetal1", 1126.280, 268.380],
    ["TopMetal1", 1201.880, 1629.180],
    ["TopMetal1", 1201.880, 1477.980],
    ["TopMetal1", 1201.880, 1326.780],
    ["TopMetal1", 1201.880, 1175.580],
    ["TopMetal1", 1201.880, 1024.380],
    ["TopMetal1", 1201.880, 873.180],
    ["TopMetal1", 1201.880, 721.980],
    ["TopMetal1", 1201.880, 570.780],
    ["TopMetal1", 1201.880, 419.580],
    ["TopMetal1", 1201.880, 268.380],
    ["TopMetal1", 1277.480, 1629.180],
    ["TopMetal1", 1277.480, 1477.980],
    ["TopMetal1", 1277.480, 1326.780],
    ["TopMetal1", 1277.480, 1175.580],
    ["TopMetal1", 1277.480, 1024.380],
    ["TopMetal1", 1277.480, 873.180],
    ["TopMetal1", 1277.480, 721.980],
    ["TopMetal1", 1277.480, 570.780],
    ["TopMetal1", 1277.480, 419.580],
    ["TopMetal1", 1277.480, 268.380],
    ["TopMetal1", 1353.080, 1629.180],
    ["TopMetal1", 1353.080, 1477.980],
    ["TopMetal1", 1353.080, 1326.780],
    ["TopMetal1", 1353.080, 1175.580],
    ["TopMetal1", 1353.080, 1024.380],
    ["TopMetal1", 1353.080, 873.180],
    ["TopMetal1", 1353.080, 721.980],
    ["TopMetal1", 1353.080, 570.780],
    ["TopMetal1", 1353.080, 419.580],
    ["TopMetal1", 1353.080, 268.380],
    ["TopMetal1", 1428.680, 1629.180],
    ["TopMetal1", 1428.680, 1477.980],
    ["TopMetal1", 1428.680, 1326.780],
    ["TopMetal1", 1428.680, 1175.580],
    ["TopMetal1", 1428.680, 1024.380],
    ["TopMetal1", 1428.680, 873.180],
    ["TopMetal1", 1428.680, 721.980],
    ["TopMetal1", 1428.680, 570.780],
    ["TopMetal1", 1428.680, 419.580],
    ["TopMetal1", 1428.680, 268.380],
    ["TopMetal1", 1504.280, 1629.180],
    ["TopMetal1", 1504.280, 1477.980],
    ["TopMetal1", 1504.280, 1326.780],
    ["TopMetal1", 1504.280, 1175.580],
    ["TopMetal1", 1504.280, 1024.380],
    ["TopMetal1", 1504.280, 873.180],
    ["TopMetal1", 1504.280, 721.980],
    ["TopMetal1", 1504.280, 570.780],
    ["TopMetal1", 1504.280, 419.580],
    ["TopMetal1", 1504.280, 268.380],
    ["TopMetal1", 1579.880, 1629.180],
    ["TopMetal1", 1579.880, 1477.980],
    ["TopMetal1", 1579.880, 1326.780],
    ["TopMetal1", 1579.880, 1175.580],
    ["TopMetal1", 1579.880, 1024.380],
    ["TopMetal1", 1579.880, 873.180],
    ["TopMetal1", 1579.880, 721.980],
    ["TopMetal1", 1579.880, 570.780],
    ["TopMetal1", 1579.880, 419.580],
    ["TopMetal1", 1579.880, 268.380],
    ["TopMetal1", 1655.480, 1629.180],
    ["TopMetal1", 1655.480, 1477.980],
    ["TopMetal1", 1655.480, 1326.780],
    ["TopMetal1", 1655.480, 1175.580],
    ["TopMetal1", 1655.480, 1024.380],
    ["TopMetal1", 1655.480, 873.180],
    ["TopMetal1", 1655.480, 721.980],
    ["TopMetal1", 1655.480, 570.780],
    ["TopMetal1", 1655.480, 419.580],
    ["TopMetal1", 1655.480, 268.380],
    ["TopMetal1", 1731.080, 1629.180],
    ["TopMetal1", 1731.080, 1477.980],
    ["TopMetal1", 1731.080, 1326.780],
    ["TopMetal1", 1731.080, 1175.580],
    ["TopMetal1", 1731.080, 1024.380],
    ["TopMetal1", 1731.080, 873.180],
    ["TopMetal1", 1731.080, 721.980],
    ["TopMetal1", 1731.080, 570.780],
    ["TopMetal1", 1731.080, 419.580],
    ["TopMetal1", 1731.080, 268.380],
    ["TopMetal1", 1806.680, 1629.180],
    ["TopMetal1", 1806.680, 1477.980],
    ["TopMetal1", 1806.680, 1326.780],
    ["TopMetal1", 1806.680, 1175.580],
    ["TopMetal1", 1806.680, 1024.380],
    ["TopMetal1", 1806.680, 873.180],
    ["TopMetal1", 1806.680, 721.980],
    ["TopMetal1", 1806.680, 570.780],
    ["TopMetal1", 1806.680, 419.580],
    ["TopMetal1", 1806.680, 268.380],
    ["TopMetal1", 1882.280, 1629.180],
    ["TopMetal1", 1882.280, 1477.980],
    ["TopMetal1", 1882.280, 1326.780],
    ["TopMetal1", 1882.280, 1175.580],
    ["TopMetal1", 1882.280, 1024.380],
    ["TopMetal1", 1882.280, 873.180],
    ["TopMetal1", 1882.280, 721.980],
    ["TopMetal1", 1882.280, 570.780],
    ["TopMetal1", 1882.280, 419.580],
    ["TopMetal1", 1882.280, 268.380],
    ["TopMetal1", 1957.880, 1629.180],
    ["TopMetal1", 1957.880, 1477.980],
    ["TopMetal1", 1957.880, 1326.780],
    ["TopMetal1", 1957.880, 1175.580],
    ["TopMetal1", 1957.880, 1024.380],
    ["TopMetal1", 1957.880, 873.180],
    ["TopMetal1", 1957.880, 721.980],
    ["TopMetal1", 1957.880, 570.780],
    ["TopMetal1", 1957.880, 419.580],
    ["TopMetal1", 1957.880, 268.380],
    ["TopMetal1", 2033.480, 1629.180],
    ["TopMetal1", 2033.480, 1477.980],
    ["TopMetal1", 2033.480, 1326.780],
    ["TopMetal1", 2033.480, 1175.580],
    ["TopMetal1", 2033.480, 1024.380],
    ["TopMetal1", 2033.480, 873.180],
    ["TopMetal1", 2033.480, 721.980],
    ["TopMetal1", 2033.480, 570.780],
    ["TopMetal1", 2033.480, 419.580],
    ["TopMetal1", 2033.480, 268.380],
    ["TopMetal1", 2109.080, 1629.180],
    ["TopMetal1", 2109.080, 1477.980],
    ["TopMetal1", 2109.080, 1326.780],
    ["TopMetal1", 2109.080, 1175.580],
    ["TopMetal1", 2109.080, 1024.380],
    ["TopMetal1", 2109.080, 873.180],
    ["TopMetal1", 2109.080, 721.980],
    ["TopMetal1", 2109.080, 570.780],
    ["TopMetal1", 2109.080, 419.580],
    ["TopMetal1", 2109.080, 268.380],
    ["TopMetal1", 2184.680, 1629.180],
    ["TopMetal1", 2184.680, 1477.980],
    ["TopMetal1", 2184.680, 1326.780],
    ["TopMetal1", 2184.680, 1175.580],
    ["TopMetal1", 2184.680, 1024.380],
    ["TopMetal1", 2184.680, 873.180],
    ["TopMetal1", 2184.680, 721.980],
    ["TopMetal1", 2184.680, 570.780],
    ["TopMetal1", 2184.680, 419.580],
    ["TopMetal1", 2184.680, 268.380],
    ["TopMetal1", 2260.280, 1629.180],
    ["TopMetal1", 2260.280, 1477.980],
    ["TopMetal1", 2260.280, 1326.780],
    ["TopMetal1", 2260.280, 1175.580],
    ["TopMetal1", 2260.280, 1024.380],
    ["TopMetal1", 2260.280, 873.180],
    ["TopMetal1", 2260.280, 721.980],
    ["TopMetal1", 2260.280, 570.780],
    ["TopMetal1", 2260.280, 419.580],
    ["TopMetal1", 2260.280, 268.380],
]
sources.VSS = [
    ["TopMetal1", 30.080, 1553.580],
    ["TopMetal1", 30.080, 1402.380],
    ["TopMetal1", 30.080, 1251.180],
    ["TopMetal1", 30.080, 1099.980],
    ["TopMetal1", 30.080, 948.780],
    ["TopMetal1", 30.080, 797.580],
    ["TopMetal1", 30.080, 646.380],
    ["TopMetal1", 30.080, 495.180],
    ["TopMetal1", 30.080, 343.980],
    ["TopMetal1", 30.080, 192.780],
    ["TopMetal1", 105.680, 1553.580],
    ["TopMetal1", 105.680, 1402.380],
    ["TopMetal1", 105.680, 1251.180],
    ["TopMetal1", 105.680, 1099.980],
    ["TopMetal1", 105.680, 948.780],
    ["TopMetal1", 105.680, 797.580],
    ["TopMetal1", 105.680, 646.380],
    ["TopMetal1", 105.680, 495.180],
    ["TopMetal1", 105.680, 343.980],
    ["TopMetal1", 105.680, 192.780],
    ["TopMetal1", 181.280, 1553.580],
    ["TopMetal1", 181.280, 1402.380],
    ["TopMetal1", 181.280, 1251.180],
    ["TopMetal1", 181.280, 1099.980],
    ["TopMetal1", 181.280, 948.780],
    ["TopMetal1", 181.280, 797.580],
    ["TopMetal1", 181.280, 646.380],
    ["TopMetal1", 181.280, 495.180],
    ["TopMetal1", 181.280, 343.980],
    ["TopMetal1", 181.280, 192.780],
    ["TopMetal1", 256.880, 1553.580],
    ["TopMetal1", 256.880, 1402.380],
    ["TopMetal1", 256.880, 1251.180],
    ["TopMetal1", 256.880, 1099.980],
    ["TopMetal1", 256.880, 948.780],
    ["TopMetal1", 256.880, 797.580],
    ["TopMetal1", 256.880, 646.380],
    ["TopMetal1", 256.880, 495.180],
    ["TopMetal1", 256.880, 343.980],
    ["TopMetal1", 256.880, 192.780],
    ["TopMetal1", 332.480, 1553.580],
    ["TopMetal1", 332.480, 1402.380],
    ["TopMetal1", 332.480, 1251.180],
    ["TopMetal1", 332.480, 1099.980],
    ["TopMetal1", 332.480, 948.780],
    ["TopMetal1", 332.480, 797.580],
    ["TopMetal1", 332.480, 646.380],
    ["TopMetal1", 332.480, 495.180],
    ["TopMetal1", 332.480, 343.980],
    ["TopMetal1", 332.480, 192.780],
    ["TopMetal1", 408.080, 1553.580],
    ["TopMetal1", 408.080, 1402.380],
    ["TopMetal1", 408.080, 1251.180],
    ["TopMetal1", 408.080, 1099.980],
    ["TopMetal1", 408.080, 948.780],
    ["TopMetal1", 408.080, 797.580],
    ["TopMetal1", 408.080, 646.380],
    ["TopMetal1", 408.080, 495.180],
    ["TopMetal1", 408.080, 343.980],
    ["TopMetal1", 408.080, 192.780],
    ["TopMetal1", 483.680, 1553.580],
    ["TopMetal1", 483.680, 1402.380],
    ["TopMetal1", 483.680, 1251.180],
    ["TopMetal1", 483.680, 1099.980],
    ["TopMetal1", 483.680, 948.780],
    ["TopMetal1", 483.680, 797.580],
    ["TopMetal1", 483.680, 646.380],
    ["TopMetal1", 483.680, 495.180],
    ["TopMetal1", 483.680, 343.980],
    ["TopMetal1", 483.680, 192.780],
    ["TopMetal1", 559.280, 1553.580],
    ["TopMetal1", 559.280, 1402.380],
    ["TopMetal1", 559.280, 1251.180],
    ["TopMetal1", 559.280, 1099.980],
    ["TopMetal1", 559.280, 948.780],
    ["TopMetal1", 559.280, 797.580],
    ["TopMetal1", 559.280, 646.380],
    ["TopMetal1", 559.280, 495.180],
    ["TopMetal1", 559.280, 343.980],
    ["TopMetal1", 559.280, 192.780],
    ["TopMetal1", 634.880, 1553.580],
    ["TopMetal1", 634.880, 1402.380],
    ["TopMetal1", 634.880, 1251.180],
    ["TopMetal1", 634.880, 1099.980],
    ["TopMetal1", 634.880, 948.780],
    ["TopMetal1", 634.880, 797.580],
    ["TopMetal1", 634.880, 646.380],
    ["TopMetal1", 634.880, 495.180],
    ["TopMetal1", 634.880, 343.980],
    ["TopMetal1", 634.880, 192.780],
    ["TopMetal1", 710.480, 1553.580],
    ["TopMetal1", 710.480, 1402.380],
    ["TopMetal1", 710.480, 1251.180],
    ["TopMetal1", 710.480, 1099.980],
    ["TopMetal1", 710.480, 948.780],
    ["TopMetal1", 710.480, 797.580],
    ["TopMetal1", 710.480, 646.380],
    ["TopMetal1", 710.480, 495.180],
    ["TopMetal1", 710.480, 343.980],
    ["TopMetal1", 710.480, 192.780],
    ["TopMetal1", 786.080, 1553.580],
    ["TopMetal1", 786.080, 1402.380],
    ["TopMetal1", 786.080, 1251.180],
    ["TopMetal1", 786.080, 1099.980],
    ["TopMetal1", 786.080, 948.780],
    ["TopMetal1", 786.080, 797.580],
    ["TopMetal1", 786.080, 646.380],
    ["TopMetal1", 786.080, 495.180],
    ["TopMetal1", 786.080, 343.980],
    ["TopMetal1", 786.080, 192.780],
    ["TopMetal1", 861.680, 1553.580],
    ["TopMetal1", 861.680, 1402.380],
    ["TopMetal1", 861.680, 1251.180],
    ["TopMetal1", 861.680, 1099.980],
    ["TopMetal1", 861.680, 948.780],
    ["TopMetal1", 861.680, 797.580],
    ["TopMetal1", 861.680, 646.380],
    ["TopMetal1", 861.680, 495.180],
    ["TopMetal1", 861.680, 343.980],
    ["TopMetal1", 861.680, 192.780],
    ["TopMetal1", 937.280, 1553.580],
    ["TopMetal1", 937.280, 1402.380],
    ["TopMetal1", 937.280, 1251.180],
    ["TopMetal1", 937.280, 1099.980],
    ["TopMetal1", 937.280, 948.780],
    ["TopMetal1", 937.280, 797.580],
    ["TopMetal1", 937.280, 646.380],
    ["TopMetal1", 937.280, 495.180],
    ["TopMetal1", 937.280, 343.980],
    ["TopMetal1", 937.280, 192.780],
    ["TopMetal1", 1012.880, 1553.580],
    ["TopMetal1", 1012.880, 1402.380],
    ["TopMetal1", 1012.880, 1251.180],
    ["TopMetal1", 1012.880, 1099.980],
    ["TopMetal1", 1012.880, 948.780],
    ["TopMetal1", 1012.880, 797.580],
    ["TopMetal1", 1012.880, 646.380],
    ["TopMetal1", 1012.880, 495.180],
    ["TopMetal1", 1012.880, 343.980],
    ["TopMetal1", 1012.880, 192.780],
    ["TopMetal1", 1088.480, 1553.580],
    ["TopMetal1", 1088.480, 1402.380],
    ["TopMetal1", 1088.480, 1251.180],
    ["TopMetal1", 1088.480, 1099.980],
    ["TopMetal1", 1088.480, 948.780],
    ["TopMetal1", 1088.480, 797.580],
    ["TopMetal1", 1088.480, 646.380],
    ["TopMetal1", 1088.480, 495.180],
    ["TopMetal1", 1088.480, 343.980],
    ["TopMetal1", 1088.480, 192.780],
    ["TopMetal1", 1164.080, 1553.580],
    ["TopMetal1", 1164.080, 1402.380],
    ["TopMetal1", 1164.080, 1251.180],
    ["TopMetal1", 1164.080, 1099.980],
    ["TopMetal1", 1164.080, 948.780],
    ["TopMetal1", 1164.080, 797.580],
    ["TopMetal1", 1164.080, 646.380],
    ["TopMetal1", 1164.080, 495.180],
    ["TopMetal1", 1164.080, 343.980],
    ["TopMetal1", 1164.080, 192.780],
    ["TopMetal1", 1239.680, 1553.580],
    ["TopMetal1", 1239.680, 1402.380],
    ["TopMetal1", 1239.680, 1251.180],
    ["TopMetal1", 1239.680, 1099.980],
    ["TopMetal1", 1239.680, 948.780],
    ["TopMetal1", 1239.680, 797.580],
    ["TopMetal1", 1239.680, 646.380],
    ["TopMetal1", 1239.680, 495.180],
    ["TopMetal1", 1239.680, 343.980],
    ["TopMetal1", 1239.680, 192.780],
    ["TopMetal1", 1315.280, 1553.580],
    ["TopMetal1", 1315.280, 1402.380],
    ["TopMetal1", 1315.280, 1251.180],
    ["TopMetal1", 1315.280, 1099.980],
    ["TopMetal1", 1315.280, 948.780],
    ["TopMetal1", 1315.280, 797.580],
    ["TopMetal1", 1315.280, 646.380],
    ["TopMetal1", 1315.280, 495.180],
    ["TopMetal1", 1315.280, 343.980],
    ["TopMetal1", 1315.280, 192.780],
    ["TopMetal1", 1390.880, 1553.580],
    ["TopMetal1", 1390.880, 1402.380],
    ["TopMetal1", 1390.880, 1251.180],
    ["TopMetal1", 1390.880, 1099.980],
    ["TopMetal1", 1390.880, 948.780],
    ["TopMetal1", 1390.880, 797.580],
    ["TopMetal1", 1390.880, 646.380],
    ["TopMetal1", 1390.880, 495.180],
    ["TopMetal1", 1390.880, 343.980],
    ["TopMetal1", 1390.880, 192.780],
    ["TopMetal1", 1466.480, 1553.580],
    ["TopMetal1", 1466.480, 1402.380],
    ["TopMetal1", 1466.480, 1251.180],
    ["TopMetal1", 1466.480, 1099.980],
    ["TopMetal1", 1466.480, 948.780],
    ["TopMetal1", 1466.480, 797.580],
    ["TopMetal1", 1466.480, 646.380],
    ["TopMetal1", 1466.480, 495.180],
    ["TopMetal1", 1466.480, 343.980],
    ["TopMetal1", 1466.480, 192.780],
    ["TopMetal1", 1542.080, 1553.580],
    ["TopMetal1", 1542.080, 1402.380],
    ["TopMetal1", 1542.080, 1251.180],
    ["TopMetal1", 1542.080, 1099.980],
    ["TopMetal1", 1542.080, 948.780],
    ["TopMetal1", 1542.080, 797.580],
    ["TopMetal1", 1542.080, 646.380],
    ["TopMetal1", 1542.080, 495.180],
    ["TopMetal1", 1542.080, 343.980],
    ["TopMetal1", 1542.080, 192.780],
    ["TopMetal1", 1617.680, 1553.580],
    ["TopMetal1", 1617.680, 1402.380],
    ["TopMetal1", 1617.680, 1251.180],
    ["TopMetal1", 1617.680, 1099.980],
    ["TopMetal1", 1617.680, 948.780],
    ["TopMetal1", 1617.680, 797.580],
    ["TopMetal1", 1617.680, 646.380],
    ["TopMetal1", 1617.680, 495.180],
    ["TopMetal1", 1617.680, 343.980],
    ["TopMetal1", 1617.680, 192.780],
    ["TopMetal1", 1693.280, 1553.580],
    ["TopMetal1", 1693.280, 1402.380],
    ["TopMetal1", 1693.280, 1251.180],
    ["TopMetal1", 1693.280, 1099.980],
    ["TopMetal1", 1693.280, 948.780],
    ["TopMetal1", 1693.280, 797.580],
    ["TopMetal1", 1693.280, 646.380],
    ["TopMetal1", 1693.280, 495.180],
    ["TopMetal1", 1693.280, 343.980],
    ["TopMetal1", 1693.280, 192.780],
    ["TopMetal1", 1768.880, 1553.580],
    ["TopMetal1", 1768.880, 1402.380],
    ["TopMetal1", 1768.880, 1251.180],
    ["TopMetal1", 1768.880, 1099.980],
    ["TopMetal1", 1768.880, 948.780],
    ["TopMetal1", 1768.880, 797.580],
    ["TopMetal1", 1768.880, 646.380],
    ["TopMetal1", 1768.880, 495.180],
    ["TopMetal1", 1768.880, 343.980],
    ["TopMetal1", 1768.880, 192.780],
    ["TopMetal1", 1844.480, 1553.580],
    ["TopMetal1", 1844.480, 1402.380],
    ["TopMetal1", 1844.480, 1251.180],
    ["TopMetal1", 1844.480, 1099.980],
    ["TopMetal1", 1844.480, 948.780],
    ["TopMetal1", 1844.480, 797.580],
    ["TopMetal1", 1844.480, 646.380],
    ["TopMetal1", 1844.480, 495.180],
    ["TopMetal1", 1844.480, 343.980],
    ["TopMetal1", 1844.480, 192.780],
    ["TopMetal1", 1920.080, 1553.580],
    ["TopMetal1", 1920.080, 1402.380],
    ["TopMetal1", 1920.080, 1251.180],
    ["TopMetal1", 1920.080, 1099.980],
    ["TopMetal1", 1920.080, 948.780],
    ["TopMetal1", 1920.080, 797.580],
    ["TopMetal1", 1920.080, 646.380],
    ["TopMetal1", 1920.080, 495.180],
    ["TopMetal1", 1920.080, 343.980],
    ["TopMetal1", 1920.080, 192.780],
    ["TopMetal1", 1995.680, 1553.580],
    ["TopMetal1", 1995.680, 1402.380],
    ["TopMetal1", 1995.680, 1251.180],
    ["TopMetal1", 1995.680, 1099.980],
    ["TopMetal1", 1995.680, 948.780],
    ["TopMetal1", 1995.680, 797.580],
    ["TopMetal1", 1995.680, 646.380],
    ["TopMetal1", 1995.680, 495.180],
    ["TopMetal1", 1995.680, 343.980],
    ["TopMetal1", 1995.680, 192.780],
    ["TopMetal1", 2071.280, 1553.580],
    ["TopMetal1", 2071.280, 1402.380],
    ["TopMetal1", 2071.280, 1251.180],
    ["TopMetal1", 2071.280, 1099.980],
    ["TopMetal1", 2071.280, 948.780],
    ["TopMetal1", 2071.280, 797.580],
    ["TopMetal1", 2071.280, 646.380],
    ["TopMetal1", 2071.280, 495.180],
    ["TopMetal1", 2071.280, 343.980],
    ["TopMetal1", 2071.280, 192.780],
    ["TopMetal1", 2146.880, 1553.580],
    ["TopMetal1", 2146.880, 1402.380],
    ["TopMetal1", 2146.880, 1251.180],
    ["TopMetal1", 2146.880, 1099.980],
    ["TopMetal1", 2146.880, 948.780],
    ["TopMetal1", 2146.880, 797.580],
    ["TopMetal1", 2146.880, 646.380],
    ["TopMetal1", 2146.880, 495.180],
    ["TopMetal1", 2146.880, 343.980],
    ["TopMetal1", 2146.880, 192.780],
    ["TopMetal1", 2222.480, 1553.580],
    ["TopMetal1", 2222.480, 1402.380],
    ["TopMetal1", 2222.480, 1251.180],
    ["TopMetal1", 2222.480, 1099.980],
    ["TopMetal1", 2222.480, 948.780],
    ["TopMetal1", 2222.480, 797.580],
    ["TopMetal1", 2222.480, 646.380],
    ["TopMetal1", 2222.480, 495.180],
    ["TopMetal1", 2222.480, 343.980],
    ["TopMetal1", 2222.480, 192.780],
    ["TopMetal1", 2298.080, 1553.580],
    ["TopMetal1", 2298.080, 1402.380],
    ["TopMetal1", 2298.080, 1251.180],
    ["TopMetal1", 2298.080, 1099.980],
    ["TopMetal1", 2298.080, 948.780],
    ["TopMetal1", 2298.080, 797.580],
    ["TopMetal1", 2298.080, 646.380],
    ["TopMetal1", 2298.080, 495.180],
    ["TopMetal1", 2298.080, 343.980],
    ["TopMetal1", 2298.080, 192.780],
]
