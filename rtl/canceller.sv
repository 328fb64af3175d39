// IF partition
module canceller
  import grouper_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        in_valid,
  input  logic        in_first,
  input  logic [11:0] in_main_re,
  input  logic [11:0] in_main_im,
  input  logic [11:0] in_ref_re,
  input  logic [11:0] in_ref_im,
  output logic        out_valid,
  output logic        out_first,
  output logic [15:0] out_re,
  output logic [15:0] out_im,
  input  logic [3:0]  cfg_shift,
  input  logic        cfg_adapt,
  input  logic        cfg_freeze,
  input  logic        cfg_clear,
  output logic        stat_frame_err,
  input  logic [3:0]  bist_en,
  input  logic [11:0] bist_cmd,
  output logic [3:0]  bist_fail,
  input  logic        test_mode,
  input  logic        scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]  scan_out
);

  logic core_rst_n;

  // synchronize the core reset
  reset_sync u_reset_sync (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_rst_n)
  );

  // The chains are stitched after placement, so the segment ports are
  // only reserved here.
  assign scan_out = '0;

  // gate the functional accesses around BIST
  logic [3:0]  macro_bist_en;
  logic        bist_block;
  logic        bist_hold;
  logic [11:0] collar_cmd;
  logic [3:0]  collar_fail;

  bist_gate u_bist_gate (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .bist_en       (bist_en),
    .bist_cmd      (bist_cmd),
    .collar_fail   (collar_fail),
    .macro_bist_en (macro_bist_en),
    .block         (bist_block),
    .hold          (bist_hold),
    .cmd           (collar_cmd),
    .bist_fail     (bist_fail)
  );

  // frame the bins
  logic       bin_valid;
  logic       bin_first;
  logic       bin_clearing;
  logic [7:0] bin_index;
  logic       bin_update;
  logic       bin_weight;
  logic       bin_late;
  logic [3:0] bin_shift;

  bin_framer u_framer (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .in_valid     (in_valid),
    .in_first     (in_first),
    .cfg_shift    (cfg_shift),
    .cfg_adapt    (cfg_adapt),
    .cfg_freeze   (cfg_freeze),
    .cfg_clear    (cfg_clear),
    .bist_block   (bist_block),
    .bin_valid    (bin_valid),
    .bin_first    (bin_first),
    .bin_clearing (bin_clearing),
    .bin_index    (bin_index),
    .bin_update   (bin_update),
    .bin_weight   (bin_weight),
    .bin_late     (bin_late),
    .bin_shift    (bin_shift),
    .frame_err    (stat_frame_err)
  );

  // clean the bins
  logic [31:0]        weight_read;
  logic signed [11:0] main_re0;
  logic signed [11:0] main_im0;
  logic signed [11:0] ref_re0;
  logic signed [11:0] ref_im0;
  logic signed [11:0] main_re1;
  logic signed [11:0] main_im1;
  logic signed [11:0] ref_re1;
  logic signed [11:0] ref_im1;

  clean_path u_clean_path (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .in_valid     (in_valid),
    .in_main_re   (in_main_re),
    .in_main_im   (in_main_im),
    .in_ref_re    (in_ref_re),
    .in_ref_im    (in_ref_im),
    .bin_valid    (bin_valid),
    .bin_first    (bin_first),
    .bin_clearing (bin_clearing),
    .weight_word  (weight_read),
    .main_re0     (main_re0),
    .main_im0     (main_im0),
    .ref_re0      (ref_re0),
    .ref_im0      (ref_im0),
    .main_re1     (main_re1),
    .main_im1     (main_im1),
    .ref_re1      (ref_re1),
    .ref_im1      (ref_im1),
    .out_valid    (out_valid),
    .out_first    (out_first),
    .out_re       (out_re),
    .out_im       (out_im)
  );

  // update C and P
  logic [31:0] corr_re_word;
  logic [31:0] corr_im_word;
  logic [31:0] power_word;
  logic        write_valid;
  logic        write_clearing;
  logic        write_weight;
  logic [7:0]  write_index;
  logic [31:0] corr_re_new;
  logic [31:0] corr_im_new;
  logic [31:0] power_new;

  update_path u_update_path (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .in_valid       (in_valid),
    .in_main_re     (in_main_re),
    .in_main_im     (in_main_im),
    .in_ref_re      (in_ref_re),
    .in_ref_im      (in_ref_im),
    .bin_valid      (bin_valid),
    .bin_clearing   (bin_clearing),
    .bin_index      (bin_index),
    .bin_update     (bin_update),
    .bin_weight     (bin_weight),
    .bin_late       (bin_late),
    .bin_shift      (bin_shift),
    .main_re0       (main_re0),
    .main_im0       (main_im0),
    .ref_re0        (ref_re0),
    .ref_im0        (ref_im0),
    .main_re1       (main_re1),
    .main_im1       (main_im1),
    .ref_re1        (ref_re1),
    .ref_im1        (ref_im1),
    .corr_re_word   (corr_re_word),
    .corr_im_word   (corr_im_word),
    .power_word     (power_word),
    .write_valid    (write_valid),
    .write_clearing (write_clearing),
    .write_weight   (write_weight),
    .write_index    (write_index),
    .corr_re_new    (corr_re_new),
    .corr_im_new    (corr_im_new),
    .power_new      (power_new)
  );

  // form the weight
  logic        weight_valid;
  logic [7:0]  weight_index;
  logic [31:0] weight_word;

  weight_path u_weight_path (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .write_valid    (write_valid),
    .write_clearing (write_clearing),
    .write_weight   (write_weight),
    .write_index    (write_index),
    .corr_re_new    (corr_re_new),
    .corr_im_new    (corr_im_new),
    .power_new      (power_new),
    .weight_valid   (weight_valid),
    .weight_index   (weight_index),
    .weight_word    (weight_word)
  );

  // Read every accepted bin of the weight memory on port A. A port-B write
  // to the address of an accepted bin in the same cycle is dropped.
  logic read_enable;
  logic update_men;
  logic weight_men;

  assign read_enable = bin_valid && !bist_hold;
  assign update_men  = write_valid && !bist_hold && !(read_enable && bin_index == write_index);
  assign weight_men  = weight_valid && !bist_hold && !(read_enable && bin_index == weight_index);

  // At half rate only the bins of the spectrum's parity adapt, so port A of
  // the power and correlation memories reads only those. A read costs
  // 26 pJ. The write guard above stays on every accepted bin, which keeps
  // the ports' behaviour of the full-rate enable.
  logic update_read;

  if (UPDATE_II == 2) begin : g_half_rate_read
    assign update_read = read_enable && bin_update;
  end else begin : g_full_rate_read
    assign update_read = read_enable;
  end

  // connect the memories and their BIST collars
  logic [31:0] b_dout      [4];
  logic [3:0]  a_bist_men;
  logic [3:0]  a_bist_wen;
  logic [3:0]  a_bist_ren;
  logic [7:0]  a_bist_addr [4];
  logic [31:0] a_bist_din  [4];
  logic [3:0]  b_bist_men;
  logic [3:0]  b_bist_wen;
  logic [3:0]  b_bist_ren;
  logic [7:0]  b_bist_addr [4];
  logic [31:0] b_bist_din  [4];

  sram_2p_256x32 u_mem_power (
    .clk         (clk),
    .a_men       (update_read),
    .a_addr      (bin_index),
    .a_dout      (power_word),
    .b_men       (update_men),
    .b_addr      (write_index),
    .b_din       (power_new),
    .b_dout      (b_dout[MACRO_POWER]),
    .bist_en     (macro_bist_en[MACRO_POWER]),
    .a_bist_men  (a_bist_men[MACRO_POWER]),
    .a_bist_wen  (a_bist_wen[MACRO_POWER]),
    .a_bist_ren  (a_bist_ren[MACRO_POWER]),
    .a_bist_addr (a_bist_addr[MACRO_POWER]),
    .a_bist_din  (a_bist_din[MACRO_POWER]),
    .b_bist_men  (b_bist_men[MACRO_POWER]),
    .b_bist_wen  (b_bist_wen[MACRO_POWER]),
    .b_bist_ren  (b_bist_ren[MACRO_POWER]),
    .b_bist_addr (b_bist_addr[MACRO_POWER]),
    .b_bist_din  (b_bist_din[MACRO_POWER])
  );

  bist_collar u_collar_power (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .scan_en     (scan_en),
    .bist_en     (macro_bist_en[MACRO_POWER]),
    .cmd         (collar_cmd),
    .a_dout      (power_word),
    .b_dout      (b_dout[MACRO_POWER]),
    .a_bist_men  (a_bist_men[MACRO_POWER]),
    .a_bist_wen  (a_bist_wen[MACRO_POWER]),
    .a_bist_ren  (a_bist_ren[MACRO_POWER]),
    .a_bist_addr (a_bist_addr[MACRO_POWER]),
    .a_bist_din  (a_bist_din[MACRO_POWER]),
    .b_bist_men  (b_bist_men[MACRO_POWER]),
    .b_bist_wen  (b_bist_wen[MACRO_POWER]),
    .b_bist_ren  (b_bist_ren[MACRO_POWER]),
    .b_bist_addr (b_bist_addr[MACRO_POWER]),
    .b_bist_din  (b_bist_din[MACRO_POWER]),
    .fail        (collar_fail[MACRO_POWER])
  );

  sram_2p_256x32 u_mem_corr_re (
    .clk         (clk),
    .a_men       (update_read),
    .a_addr      (bin_index),
    .a_dout      (corr_re_word),
    .b_men       (update_men),
    .b_addr      (write_index),
    .b_din       (corr_re_new),
    .b_dout      (b_dout[MACRO_CORR_RE]),
    .bist_en     (macro_bist_en[MACRO_CORR_RE]),
    .a_bist_men  (a_bist_men[MACRO_CORR_RE]),
    .a_bist_wen  (a_bist_wen[MACRO_CORR_RE]),
    .a_bist_ren  (a_bist_ren[MACRO_CORR_RE]),
    .a_bist_addr (a_bist_addr[MACRO_CORR_RE]),
    .a_bist_din  (a_bist_din[MACRO_CORR_RE]),
    .b_bist_men  (b_bist_men[MACRO_CORR_RE]),
    .b_bist_wen  (b_bist_wen[MACRO_CORR_RE]),
    .b_bist_ren  (b_bist_ren[MACRO_CORR_RE]),
    .b_bist_addr (b_bist_addr[MACRO_CORR_RE]),
    .b_bist_din  (b_bist_din[MACRO_CORR_RE])
  );

  bist_collar u_collar_corr_re (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .scan_en     (scan_en),
    .bist_en     (macro_bist_en[MACRO_CORR_RE]),
    .cmd         (collar_cmd),
    .a_dout      (corr_re_word),
    .b_dout      (b_dout[MACRO_CORR_RE]),
    .a_bist_men  (a_bist_men[MACRO_CORR_RE]),
    .a_bist_wen  (a_bist_wen[MACRO_CORR_RE]),
    .a_bist_ren  (a_bist_ren[MACRO_CORR_RE]),
    .a_bist_addr (a_bist_addr[MACRO_CORR_RE]),
    .a_bist_din  (a_bist_din[MACRO_CORR_RE]),
    .b_bist_men  (b_bist_men[MACRO_CORR_RE]),
    .b_bist_wen  (b_bist_wen[MACRO_CORR_RE]),
    .b_bist_ren  (b_bist_ren[MACRO_CORR_RE]),
    .b_bist_addr (b_bist_addr[MACRO_CORR_RE]),
    .b_bist_din  (b_bist_din[MACRO_CORR_RE]),
    .fail        (collar_fail[MACRO_CORR_RE])
  );

  sram_2p_256x32 u_mem_corr_im (
    .clk         (clk),
    .a_men       (update_read),
    .a_addr      (bin_index),
    .a_dout      (corr_im_word),
    .b_men       (update_men),
    .b_addr      (write_index),
    .b_din       (corr_im_new),
    .b_dout      (b_dout[MACRO_CORR_IM]),
    .bist_en     (macro_bist_en[MACRO_CORR_IM]),
    .a_bist_men  (a_bist_men[MACRO_CORR_IM]),
    .a_bist_wen  (a_bist_wen[MACRO_CORR_IM]),
    .a_bist_ren  (a_bist_ren[MACRO_CORR_IM]),
    .a_bist_addr (a_bist_addr[MACRO_CORR_IM]),
    .a_bist_din  (a_bist_din[MACRO_CORR_IM]),
    .b_bist_men  (b_bist_men[MACRO_CORR_IM]),
    .b_bist_wen  (b_bist_wen[MACRO_CORR_IM]),
    .b_bist_ren  (b_bist_ren[MACRO_CORR_IM]),
    .b_bist_addr (b_bist_addr[MACRO_CORR_IM]),
    .b_bist_din  (b_bist_din[MACRO_CORR_IM])
  );

  bist_collar u_collar_corr_im (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .scan_en     (scan_en),
    .bist_en     (macro_bist_en[MACRO_CORR_IM]),
    .cmd         (collar_cmd),
    .a_dout      (corr_im_word),
    .b_dout      (b_dout[MACRO_CORR_IM]),
    .a_bist_men  (a_bist_men[MACRO_CORR_IM]),
    .a_bist_wen  (a_bist_wen[MACRO_CORR_IM]),
    .a_bist_ren  (a_bist_ren[MACRO_CORR_IM]),
    .a_bist_addr (a_bist_addr[MACRO_CORR_IM]),
    .a_bist_din  (a_bist_din[MACRO_CORR_IM]),
    .b_bist_men  (b_bist_men[MACRO_CORR_IM]),
    .b_bist_wen  (b_bist_wen[MACRO_CORR_IM]),
    .b_bist_ren  (b_bist_ren[MACRO_CORR_IM]),
    .b_bist_addr (b_bist_addr[MACRO_CORR_IM]),
    .b_bist_din  (b_bist_din[MACRO_CORR_IM]),
    .fail        (collar_fail[MACRO_CORR_IM])
  );

  sram_2p_256x32 u_mem_weight (
    .clk         (clk),
    .a_men       (read_enable),
    .a_addr      (bin_index),
    .a_dout      (weight_read),
    .b_men       (weight_men),
    .b_addr      (weight_index),
    .b_din       (weight_word),
    .b_dout      (b_dout[MACRO_WEIGHT]),
    .bist_en     (macro_bist_en[MACRO_WEIGHT]),
    .a_bist_men  (a_bist_men[MACRO_WEIGHT]),
    .a_bist_wen  (a_bist_wen[MACRO_WEIGHT]),
    .a_bist_ren  (a_bist_ren[MACRO_WEIGHT]),
    .a_bist_addr (a_bist_addr[MACRO_WEIGHT]),
    .a_bist_din  (a_bist_din[MACRO_WEIGHT]),
    .b_bist_men  (b_bist_men[MACRO_WEIGHT]),
    .b_bist_wen  (b_bist_wen[MACRO_WEIGHT]),
    .b_bist_ren  (b_bist_ren[MACRO_WEIGHT]),
    .b_bist_addr (b_bist_addr[MACRO_WEIGHT]),
    .b_bist_din  (b_bist_din[MACRO_WEIGHT])
  );

  bist_collar u_collar_weight (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .scan_en     (scan_en),
    .bist_en     (macro_bist_en[MACRO_WEIGHT]),
    .cmd         (collar_cmd),
    .a_dout      (weight_read),
    .b_dout      (b_dout[MACRO_WEIGHT]),
    .a_bist_men  (a_bist_men[MACRO_WEIGHT]),
    .a_bist_wen  (a_bist_wen[MACRO_WEIGHT]),
    .a_bist_ren  (a_bist_ren[MACRO_WEIGHT]),
    .a_bist_addr (a_bist_addr[MACRO_WEIGHT]),
    .a_bist_din  (a_bist_din[MACRO_WEIGHT]),
    .b_bist_men  (b_bist_men[MACRO_WEIGHT]),
    .b_bist_wen  (b_bist_wen[MACRO_WEIGHT]),
    .b_bist_ren  (b_bist_ren[MACRO_WEIGHT]),
    .b_bist_addr (b_bist_addr[MACRO_WEIGHT]),
    .b_bist_din  (b_bist_din[MACRO_WEIGHT]),
    .fail        (collar_fail[MACRO_WEIGHT])
  );

endmodule
