// Alignment mark locator.
module aml (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        pclk,
    input  logic        presetn,

    input  logic        pix_valid,
    input  logic [31:0] pix_data,
    input  logic        pix_sof,
    input  logic        pix_eol,
    input  logic        pix_eof,

    output logic        res_valid,
    output logic        res_last,
    output logic [63:0] res_data,
    input  logic        res_ready,

    input  logic        trig_valid,
    input  logic [39:0] trig_stamp,

    input  logic        apb_psel,
    input  logic        apb_penable,
    input  logic        apb_pwrite,
    input  logic [11:0] apb_paddr,
    input  logic [31:0] apb_pwdata,
    output logic [31:0] apb_prdata,
    output logic        apb_pready,
    output logic        apb_pslverr,

    input  logic        scan_en,
    input  logic        test_mode,
    input  logic [7:0]  scan_in,
    output logic [7:0]  scan_out
);

    // Scan chains are stitched after synthesis
    assign scan_out = 8'd0;

    // RESETS
    logic core_rst_n;
    logic apb_rst_n;

    aml_reset_sync u_reset_sync_clk (
        .clk       (clk),
        .rst_n_in  (rst_n),
        .test_mode (test_mode),
        .rst_n_out (core_rst_n)
    );

    aml_reset_sync u_reset_sync_pclk (
        .clk       (pclk),
        .rst_n_in  (presetn),
        .test_mode (test_mode),
        .rst_n_out (apb_rst_n)
    );

    // FRAME RECEPTION
    logic        rx_allow;
    logic        rx_start;
    logic        rx_drop;
    logic        rx_end;
    logic [4:0]  rx_flags;
    logic [7:0]  rx_width;
    logic [6:0]  rx_height;
    logic        rx_active;
    logic        grad_done;
    logic        gw_valid;
    logic [9:0]  gw_word;
    logic [31:0] gw_data;
    logic [1:0]  gw_mask;

    aml_pixin u_pixin (
        .clk         (clk),
        .rst_n       (core_rst_n),
        .test_enable (scan_en),
        .pix_valid   (pix_valid),
        .pix_data    (pix_data),
        .pix_sof     (pix_sof),
        .pix_eol     (pix_eol),
        .pix_eof     (pix_eof),
        .rx_allow    (rx_allow),
        .rx_start    (rx_start),
        .rx_drop     (rx_drop),
        .rx_end      (rx_end),
        .rx_flags    (rx_flags),
        .rx_width    (rx_width),
        .rx_height   (rx_height),
        .rx_active   (rx_active),
        .grad_done   (grad_done),
        .gw_valid    (gw_valid),
        .gw_word     (gw_word),
        .gw_data     (gw_data),
        .gw_mask     (gw_mask)
    );

    // REGISTERS
    logic         ctrl_enable;
    logic [24:0]  cfg_threshold;
    logic         cfg_template;
    logic [287:0] seg_table;
    logic         status_receiving;
    logic         status_processing;
    logic         status_sending;
    logic         busy;
    logic         cnt_frame;
    logic         cnt_drop;
    logic [15:0]  frames;
    logic         tpl_req;
    logic         tpl_write;
    logic [8:0]   tpl_index;
    logic [31:0]  tpl_wdata;
    logic         tpl_ack;
    logic [31:0]  tpl_rdata;

    aml_regs u_regs (
        .pclk              (pclk),
        .prst_n            (apb_rst_n),
        .clk               (clk),
        .rst_n             (core_rst_n),
        .test_enable       (scan_en),
        .apb_psel          (apb_psel),
        .apb_penable       (apb_penable),
        .apb_pwrite        (apb_pwrite),
        .apb_paddr         (apb_paddr),
        .apb_pwdata        (apb_pwdata),
        .apb_prdata        (apb_prdata),
        .apb_pready        (apb_pready),
        .apb_pslverr       (apb_pslverr),
        .ctrl_enable       (ctrl_enable),
        .cfg_threshold     (cfg_threshold),
        .cfg_template      (cfg_template),
        .seg_table         (seg_table),
        .status_receiving  (status_receiving),
        .status_processing (status_processing),
        .status_sending    (status_sending),
        .busy              (busy),
        .cnt_frame         (cnt_frame),
        .cnt_drop          (cnt_drop),
        .frames            (frames),
        .tpl_req           (tpl_req),
        .tpl_write         (tpl_write),
        .tpl_index         (tpl_index),
        .tpl_wdata         (tpl_wdata),
        .tpl_ack           (tpl_ack),
        .tpl_rdata         (tpl_rdata)
    );

    // SEQUENCER
    logic       err_post;
    logic       mark_post;
    logic       mark_busy;
    logic       err_full;
    logic       err_lost;
    logic       step_start;
    logic [1:0] step;
    logic       peak_start;
    logic       issue_done;
    logic       scan_done;
    logic       peak_done;
    logic       solve_start;
    logic       solve_done;

    aml_seq u_seq (
        .clk               (clk),
        .rst_n             (core_rst_n),
        .ctrl_enable       (ctrl_enable),
        .rx_start          (rx_start),
        .rx_drop           (rx_drop),
        .rx_end            (rx_end),
        .rx_flags          (rx_flags),
        .rx_active         (rx_active),
        .grad_done         (grad_done),
        .rx_allow          (rx_allow),
        .mark_busy         (mark_busy),
        .err_full          (err_full),
        .err_lost          (err_lost),
        .err_post          (err_post),
        .mark_post         (mark_post),
        .cnt_frame         (cnt_frame),
        .cnt_drop          (cnt_drop),
        .status_receiving  (status_receiving),
        .status_processing (status_processing),
        .status_sending    (status_sending),
        .busy              (busy),
        .step_start        (step_start),
        .step              (step),
        .peak_start        (peak_start),
        .issue_done        (issue_done),
        .scan_done         (scan_done),
        .peak_done         (peak_done),
        .solve_start       (solve_start),
        .solve_done        (solve_done)
    );

    // READ REQUESTS
    logic [7:0]  grid_x;
    logic [7:0]  grid_y;
    logic [7:0]  best_x;
    logic [7:0]  best_y;
    logic [3:0]  f_read;
    logic [31:0] f_address;
    logic [3:0]  m_read;
    logic [31:0] m_address;
    logic        tpl_read;
    logic [7:0]  tpl_address;
    logic [1:0][4:0] f_rotate_replica;
    logic [15:0] f_keep;
    logic [1:0][4:0] m_rotate_replica;
    logic        m_mirror;
    logic [15:0] m_keep;
    logic        lane_load;
    logic        lane_template;
    logic        lane_valid;
    logic        lane_first;
    logic        lane_last;
    logic        lane_end;
    logic        lane_pair;
    logic [1:0]  lane_step;
    logic        scan_valid;
    logic [3:0]  scan_seg;
    logic [4:0]  scan_read;
    logic        scan_orient;

    aml_agen u_agen (
        .clk             (clk),
        .rst_n           (core_rst_n),
        .test_enable     (scan_en),
        .start           (step_start),
        .step            (step),
        .issue_done      (issue_done),
        .scan_done       (scan_done),
        .width           (rx_width),
        .height          (rx_height),
        .template_select (cfg_template),
        .seg_table       (seg_table),
        .grid_x          (grid_x),
        .grid_y          (grid_y),
        .best_x          (best_x),
        .best_y          (best_y),
        .f_read          (f_read),
        .f_address       (f_address),
        .m_read          (m_read),
        .m_address       (m_address),
        .tpl_read        (tpl_read),
        .tpl_address     (tpl_address),
        .f_rotate_replica (f_rotate_replica),
        .f_keep          (f_keep),
        .m_rotate_replica (m_rotate_replica),
        .m_mirror        (m_mirror),
        .m_keep          (m_keep),
        .lane_load       (lane_load),
        .lane_template   (lane_template),
        .lane_valid      (lane_valid),
        .lane_first      (lane_first),
        .lane_last       (lane_last),
        .lane_end        (lane_end),
        .lane_pair       (lane_pair),
        .lane_step       (lane_step),
        .scan_valid      (scan_valid),
        .scan_seg        (scan_seg),
        .scan_read       (scan_read),
        .scan_orient     (scan_orient)
    );

    // GRADIENT STORES
    logic [255:0] f_span;
    logic [255:0] m_span;

    aml_gstore u_gstore (
        .clk         (clk),
        .rst_n       (core_rst_n),
        .test_enable (scan_en),
        .gw_valid    (gw_valid),
        .gw_word     (gw_word),
        .gw_data     (gw_data),
        .gw_mask     (gw_mask),
        .f_read      (f_read),
        .f_address   (f_address),
        .m_read      (m_read),
        .m_address   (m_address),
        .f_span      (f_span),
        .m_span      (m_span)
    );

    // TEMPLATE STORE
    logic [63:0] taps;

    aml_template u_template (
        .clk          (clk),
        .rst_n        (core_rst_n),
        .test_enable  (scan_en),
        .tpl_req      (tpl_req),
        .tpl_write    (tpl_write),
        .tpl_index    (tpl_index),
        .tpl_wdata    (tpl_wdata),
        .tpl_ack      (tpl_ack),
        .tpl_rdata    (tpl_rdata),
        .read         (tpl_read),
        .read_address (tpl_address),
        .taps         (taps)
    );

    // ROTATE AND MIRROR
    logic [127:0] f_bytes;
    logic [127:0] m_bytes;

    aml_rotmir u_rotmir_f (
        .span   (f_span),
        .rotate (f_rotate_replica),
        .mirror (1'b0),
        .keep   (f_keep),
        .bytes  (f_bytes)
    );

    aml_rotmir u_rotmir_m (
        .span   (m_span),
        .rotate (m_rotate_replica),
        .mirror (m_mirror),
        .keep   (m_keep),
        .bytes  (m_bytes)
    );

    // CORRELATION
    logic [127:0] f_operand;
    logic         score_valid;
    logic         score_end;
    logic         score_pair;
    logic [1:0]   score_step;
    logic [25:0]  score_a;
    logic [25:0]  score_b;

    aml_corr #(
        .LANES (16)
    ) u_corr (
        .clk           (clk),
        .rst_n         (core_rst_n),
        .test_enable   (scan_en),
        .f_bytes       (f_bytes),
        .m_bytes       (m_bytes),
        .taps          (taps),
        .load          (lane_load),
        .template_step (lane_template),
        .valid         (lane_valid),
        .first         (lane_first),
        .last          (lane_last),
        .step_end      (lane_end),
        .pair          (lane_pair),
        .step          (lane_step),
        .f_operand     (f_operand),
        .score_valid   (score_valid),
        .score_end     (score_end),
        .score_pair    (score_pair),
        .score_step    (score_step),
        .score_a       (score_a),
        .score_b       (score_b)
    );

    // PEAKS AND SUB-PIXEL OFFSETS
    logic [2:0]  mark_flags;
    logic [15:0] mark_mx;
    logic [15:0] mark_my;
    logic [8:0]  mark_ox;
    logic [8:0]  mark_oy;
    logic [6:0]  mark_px;
    logic [5:0]  mark_py;
    logic [24:0] mark_cscore;
    logic [25:0] mark_tscore;

    aml_peak u_peak (
        .clk         (clk),
        .rst_n       (core_rst_n),
        .start       (peak_start),
        .width       (rx_width),
        .height      (rx_height),
        .threshold   (cfg_threshold),
        .score_valid (score_valid),
        .score_end   (score_end),
        .score_pair  (score_pair),
        .score_step  (score_step),
        .score_a     (score_a),
        .score_b     (score_b),
        .done        (peak_done),
        .grid_x      (grid_x),
        .grid_y      (grid_y),
        .best_x      (best_x),
        .best_y      (best_y),
        .mark_flags  (mark_flags),
        .mark_mx     (mark_mx),
        .mark_my     (mark_my),
        .mark_ox     (mark_ox),
        .mark_oy     (mark_oy),
        .mark_px     (mark_px),
        .mark_py     (mark_py),
        .mark_cscore (mark_cscore),
        .mark_tscore (mark_tscore)
    );

    // EDGE FIT
    logic        seg_rd_en;
    logic [3:0]  seg_rd_index;
    logic [63:0] seg_rd_word;

    aml_edgefit u_edgefit (
        .clk          (clk),
        .rst_n        (core_rst_n),
        .test_enable  (scan_en),
        .scan_valid   (scan_valid),
        .scan_data    (f_operand),
        .scan_seg     (scan_seg),
        .scan_read    (scan_read),
        .scan_orient  (scan_orient),
        .solve_start  (solve_start),
        .best_x       (best_x),
        .best_y       (best_y),
        .seg_table    (seg_table),
        .solve_done   (solve_done),
        .seg_rd_en    (seg_rd_en),
        .seg_rd_index (seg_rd_index),
        .seg_rd_word  (seg_rd_word)
    );

    // RESULT PACKETS
    aml_result u_result (
        .clk          (clk),
        .rst_n        (core_rst_n),
        .test_enable  (scan_en),
        .trig_valid   (trig_valid),
        .trig_stamp   (trig_stamp),
        .rx_start     (rx_start),
        .frames       (frames),
        .err_post     (err_post),
        .err_flags    (rx_flags),
        .mark_post    (mark_post),
        .mark_flags   (mark_flags),
        .mark_width   (rx_width),
        .mark_height  (rx_height),
        .mark_mx      (mark_mx),
        .mark_my      (mark_my),
        .mark_ox      (mark_ox),
        .mark_oy      (mark_oy),
        .mark_px      (mark_px),
        .mark_py      (mark_py),
        .mark_cscore  (mark_cscore),
        .mark_tscore  (mark_tscore),
        .seg_rd_word  (seg_rd_word),
        .seg_rd_en    (seg_rd_en),
        .seg_rd_index (seg_rd_index),
        .res_valid    (res_valid),
        .res_data     (res_data),
        .res_last     (res_last),
        .res_ready    (res_ready),
        .mark_busy    (mark_busy),
        .err_full     (err_full),
        .err_lost     (err_lost),
        .mark_sent    ()
    );

endmodule
