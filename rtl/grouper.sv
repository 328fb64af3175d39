// Grouper-RFI top level
module grouper
  import grouper_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic [3:0]  bin_valid,
  input  logic [3:0]  bin_first,
  input  logic [47:0] bin_main_re,
  input  logic [47:0] bin_main_im,
  input  logic [47:0] bin_ref_re,
  input  logic [47:0] bin_ref_im,
  output logic [3:0]  clean_valid,
  output logic [3:0]  clean_first,
  output logic [63:0] clean_re,
  output logic [63:0] clean_im,
  input  logic        pclk,
  input  logic        prst_n,
  input  logic        ctl_req,
  input  logic        ctl_write,
  input  logic [11:0] ctl_addr,
  input  logic [31:0] ctl_wdata,
  output logic        ctl_ack,
  output logic [31:0] ctl_rdata,
  output logic        ctl_err,
  input  logic        tck,
  input  logic        trst_n,
  input  logic        jtag_tms,
  input  logic        jtag_tdi,
  output logic        jtag_tdo,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [31:0] scan_in,
  output logic [31:0] scan_out
);

  logic core_rst_n;
  logic port_rst_n;
  logic tap_rst_n;
  logic ctl_link_rst_n;
  logic ctl_link_core_rst_n;
  logic ctl_link_port_rst_n;
  logic start_link_rst_n;
  logic start_link_core_rst_n;
  logic start_link_tap_rst_n;

  // Each crossing is reset from both of its domains' pins and released by a
  // synchronizer in each of its clocks.
  assign ctl_link_rst_n   = rst_n && prst_n;
  assign start_link_rst_n = rst_n && trst_n;

  reset_sync u_reset_core (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_rst_n)
  );

  reset_sync u_reset_port (
    .clk       (pclk),
    .rst_n_in  (prst_n),
    .test_mode (test_mode),
    .rst_n_out (port_rst_n)
  );

  reset_sync u_reset_tap (
    .clk       (tck),
    .rst_n_in  (trst_n),
    .test_mode (test_mode),
    .rst_n_out (tap_rst_n)
  );

  reset_sync u_reset_ctl_core (
    .clk       (clk),
    .rst_n_in  (ctl_link_rst_n),
    .test_mode (test_mode),
    .rst_n_out (ctl_link_core_rst_n)
  );

  reset_sync u_reset_ctl_port (
    .clk       (pclk),
    .rst_n_in  (ctl_link_rst_n),
    .test_mode (test_mode),
    .rst_n_out (ctl_link_port_rst_n)
  );

  reset_sync u_reset_start_core (
    .clk       (clk),
    .rst_n_in  (start_link_rst_n),
    .test_mode (test_mode),
    .rst_n_out (start_link_core_rst_n)
  );

  reset_sync u_reset_start_tap (
    .clk       (tck),
    .rst_n_in  (start_link_rst_n),
    .test_mode (test_mode),
    .rst_n_out (start_link_tap_rst_n)
  );

  logic [3:0]  in_valid;
  logic [3:0]  in_first;
  logic [47:0] in_main_re;
  logic [47:0] in_main_im;
  logic [47:0] in_ref_re;
  logic [47:0] in_ref_im;

  logic [3:0] in_rst_n;
  logic [3:0] out_rst_n;

  // Give the input and output registers of each IF a reset synchronizer of
  // their own. They lie at the west and east edges, up to 5 mm from the
  // south strip, too far for one synchronized release within a core cycle.
  for (genvar lane = 0; lane < 4; lane++) begin : g_edge_reset
    reset_sync u_reset_in (
      .clk       (clk),
      .rst_n_in  (rst_n),
      .test_mode (test_mode),
      .rst_n_out (in_rst_n[lane])
    );

    reset_sync u_reset_out (
      .clk       (clk),
      .rst_n_in  (rst_n),
      .test_mode (test_mode),
      .rst_n_out (out_rst_n[lane])
    );
  end

  // input registers at the west edge
  for (genvar lane = 0; lane < 4; lane++) begin : g_input
    logic valid_q;
    logic first_q;

    always_ff @(posedge clk or negedge in_rst_n[lane]) begin
      if (!in_rst_n[lane]) begin
        valid_q <= 1'b0;
        first_q <= 1'b0;
      end else begin
        valid_q <= bin_valid[lane];
        first_q <= bin_first[lane] & bin_valid[lane];
      end
    end

    assign in_valid[lane] = valid_q;
    assign in_first[lane] = first_q;
  end

  always_ff @(posedge clk) begin
    in_main_re <= bin_main_re;
    in_main_im <= bin_main_im;
    in_ref_re  <= bin_ref_re;
    in_ref_im  <= bin_ref_im;
  end

  logic [3:0]  cfg_adapt;
  logic [3:0]  cfg_freeze;
  logic [15:0] cfg_shift;
  logic [3:0]  cfg_clear;
  logic [19:0] bist_en;
  logic [11:0] bist_cmd;
  logic [3:0]  out_valid;
  logic [3:0]  out_first;
  logic [63:0] out_re;
  logic [63:0] out_im;
  logic [3:0]  frame_err;
  logic [15:0] part_fail;

  canceller u_if0 (
    .clk            (clk),
    .rst_n          (rst_n),
    .in_valid       (in_valid[0]),
    .in_first       (in_first[0]),
    .in_main_re     (in_main_re[11:0]),
    .in_main_im     (in_main_im[11:0]),
    .in_ref_re      (in_ref_re[11:0]),
    .in_ref_im      (in_ref_im[11:0]),
    .out_valid      (out_valid[0]),
    .out_first      (out_first[0]),
    .out_re         (out_re[15:0]),
    .out_im         (out_im[15:0]),
    .cfg_shift      (cfg_shift[3:0]),
    .cfg_adapt      (cfg_adapt[0]),
    .cfg_freeze     (cfg_freeze[0]),
    .cfg_clear      (cfg_clear[0]),
    .stat_frame_err (frame_err[0]),
    .bist_en        (bist_en[3:0]),
    .bist_cmd       (bist_cmd),
    .bist_fail      (part_fail[3:0]),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in[7:0]),
    .scan_out       (scan_out[7:0])
  );

  canceller u_if1 (
    .clk            (clk),
    .rst_n          (rst_n),
    .in_valid       (in_valid[1]),
    .in_first       (in_first[1]),
    .in_main_re     (in_main_re[23:12]),
    .in_main_im     (in_main_im[23:12]),
    .in_ref_re      (in_ref_re[23:12]),
    .in_ref_im      (in_ref_im[23:12]),
    .out_valid      (out_valid[1]),
    .out_first      (out_first[1]),
    .out_re         (out_re[31:16]),
    .out_im         (out_im[31:16]),
    .cfg_shift      (cfg_shift[7:4]),
    .cfg_adapt      (cfg_adapt[1]),
    .cfg_freeze     (cfg_freeze[1]),
    .cfg_clear      (cfg_clear[1]),
    .stat_frame_err (frame_err[1]),
    .bist_en        (bist_en[7:4]),
    .bist_cmd       (bist_cmd),
    .bist_fail      (part_fail[7:4]),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in[15:8]),
    .scan_out       (scan_out[15:8])
  );

  canceller u_if2 (
    .clk            (clk),
    .rst_n          (rst_n),
    .in_valid       (in_valid[2]),
    .in_first       (in_first[2]),
    .in_main_re     (in_main_re[35:24]),
    .in_main_im     (in_main_im[35:24]),
    .in_ref_re      (in_ref_re[35:24]),
    .in_ref_im      (in_ref_im[35:24]),
    .out_valid      (out_valid[2]),
    .out_first      (out_first[2]),
    .out_re         (out_re[47:32]),
    .out_im         (out_im[47:32]),
    .cfg_shift      (cfg_shift[11:8]),
    .cfg_adapt      (cfg_adapt[2]),
    .cfg_freeze     (cfg_freeze[2]),
    .cfg_clear      (cfg_clear[2]),
    .stat_frame_err (frame_err[2]),
    .bist_en        (bist_en[11:8]),
    .bist_cmd       (bist_cmd),
    .bist_fail      (part_fail[11:8]),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in[23:16]),
    .scan_out       (scan_out[23:16])
  );

  canceller u_if3 (
    .clk            (clk),
    .rst_n          (rst_n),
    .in_valid       (in_valid[3]),
    .in_first       (in_first[3]),
    .in_main_re     (in_main_re[47:36]),
    .in_main_im     (in_main_im[47:36]),
    .in_ref_re      (in_ref_re[47:36]),
    .in_ref_im      (in_ref_im[47:36]),
    .out_valid      (out_valid[3]),
    .out_first      (out_first[3]),
    .out_re         (out_re[63:48]),
    .out_im         (out_im[63:48]),
    .cfg_shift      (cfg_shift[15:12]),
    .cfg_adapt      (cfg_adapt[3]),
    .cfg_freeze     (cfg_freeze[3]),
    .cfg_clear      (cfg_clear[3]),
    .stat_frame_err (frame_err[3]),
    .bist_en        (bist_en[15:12]),
    .bist_cmd       (bist_cmd),
    .bist_fail      (part_fail[15:12]),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in[31:24]),
    .scan_out       (scan_out[31:24])
  );

  logic       bist_running;
  logic [3:0] bist_stream_hold;

  // output registers at the east edge, silent while BIST runs
  for (genvar lane = 0; lane < 4; lane++) begin : g_output
    logic valid_q;
    logic first_q;

    always_ff @(posedge clk or negedge out_rst_n[lane]) begin
      if (!out_rst_n[lane]) begin
        valid_q <= 1'b0;
        first_q <= 1'b0;
      end else begin
        valid_q <= bist_stream_hold[lane] ? 1'b0 : out_valid[lane];
        first_q <= bist_stream_hold[lane] ? 1'b0 : out_first[lane] & out_valid[lane];
      end
    end

    assign clean_valid[lane] = valid_q;
    assign clean_first[lane] = first_q;
  end

  always_ff @(posedge clk) begin
    clean_re <= out_re;
    clean_im <= out_im;
  end

  logic [3:0]  frame_err_reg;
  logic [19:0] fail_reg;
  logic [3:0]  resid_fail;

  // partition status registers
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      frame_err_reg <= 4'd0;
      fail_reg      <= 20'd0;
    end else begin
      frame_err_reg <= frame_err;
      fail_reg      <= {resid_fail, part_fail};
    end
  end

  logic        req_toggle;
  logic        hold_write;
  logic [11:0] hold_addr;
  logic [31:0] hold_wdata;
  logic        done_toggle;
  logic [31:0] reply_rdata;
  logic        reply_err;

  ctl_frontend u_ctl_frontend (
    .pclk        (pclk),
    .port_rst_n  (port_rst_n),
    .link_rst_n  (ctl_link_port_rst_n),
    .scan_en     (scan_en),
    .ctl_req     (ctl_req),
    .ctl_write   (ctl_write),
    .ctl_addr    (ctl_addr),
    .ctl_wdata   (ctl_wdata),
    .ctl_ack     (ctl_ack),
    .ctl_rdata   (ctl_rdata),
    .ctl_err     (ctl_err),
    .req_toggle  (req_toggle),
    .hold_write  (hold_write),
    .hold_addr   (hold_addr),
    .hold_wdata  (hold_wdata),
    .done_toggle (done_toggle),
    .reply_rdata (reply_rdata),
    .reply_err   (reply_err)
  );

  logic        access;
  logic        access_write;
  logic [11:0] access_addr;
  logic [31:0] access_wdata;
  logic        access_done;
  logic [31:0] access_rdata;
  logic        access_err;

  ctl_core u_ctl_core (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .link_rst_n   (ctl_link_core_rst_n),
    .scan_en      (scan_en),
    .req_toggle   (req_toggle),
    .hold_write   (hold_write),
    .hold_addr    (hold_addr),
    .hold_wdata   (hold_wdata),
    .done_toggle  (done_toggle),
    .reply_rdata  (reply_rdata),
    .reply_err    (reply_err),
    .access       (access),
    .access_write (access_write),
    .access_addr  (access_addr),
    .access_wdata (access_wdata),
    .access_done  (access_done),
    .access_rdata (access_rdata),
    .access_err   (access_err)
  );

  logic [3:0]   bist_unlock;
  logic [3:0]   int_start;
  logic [15:0]  int_count;
  logic [4:0]   int_shift;
  logic [3:0]   int_busy;
  logic [3:0]   int_done;
  logic [3:0]   int_aborted;
  logic [3:0]   host_read;
  logic [3:0]   host_write;
  logic [7:0]   host_addr;
  logic [31:0]  host_wdata;
  logic [127:0] host_rdata;

  reg_file u_reg_file (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .access       (access),
    .access_write (access_write),
    .access_addr  (access_addr),
    .access_wdata (access_wdata),
    .access_done  (access_done),
    .access_rdata (access_rdata),
    .access_err   (access_err),
    .cfg_adapt    (cfg_adapt),
    .cfg_freeze   (cfg_freeze),
    .cfg_shift    (cfg_shift),
    .cfg_clear    (cfg_clear),
    .frame_err_in (frame_err_reg),
    .bist_unlock  (bist_unlock),
    .bist_running (bist_running),
    .int_start    (int_start),
    .int_count    (int_count),
    .int_shift    (int_shift),
    .int_busy     (int_busy),
    .int_done     (int_done),
    .int_aborted  (int_aborted),
    .host_read    (host_read),
    .host_write   (host_write),
    .host_addr    (host_addr),
    .host_wdata   (host_wdata),
    .host_rdata   (host_rdata)
  );

  logic        start_toggle;
  logic [19:0] start_mask;
  logic        bist_stop;
  logic        bist_finished;
  logic [39:0] bist_status;

  tap_controller u_tap (
    .tck          (tck),
    .rst_n        (tap_rst_n),
    .link_rst_n   (start_link_tap_rst_n),
    .tms          (jtag_tms),
    .tdi          (jtag_tdi),
    .tdo          (jtag_tdo),
    .start_toggle (start_toggle),
    .mask         (start_mask),
    .finished     (bist_finished),
    .status       (bist_status)
  );

  bist_controller u_bist (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .link_rst_n   (start_link_core_rst_n),
    .scan_en      (scan_en),
    .start_toggle (start_toggle),
    .start_mask   (start_mask),
    .fail_in      (fail_reg),
    .bist_en      (bist_en),
    .bist_cmd     (bist_cmd),
    .running      (bist_running),
    .stream_hold  (bist_stream_hold),
    .cancel       (bist_stop),
    .unlock       (bist_unlock),
    .finished     (bist_finished),
    .status       (bist_status)
  );

  logic [3:0]  resid_bist_en;
  logic        resid_block;
  logic        resid_hold;
  logic        resid_stop;
  logic [11:0] resid_cmd;
  logic [3:0]  collar_fail;

  // register the BIST pins of the residual memories as a partition does
  bist_gate u_bist_resid (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .bist_en       (bist_en[19:16]),
    .bist_cmd      (bist_cmd),
    .collar_fail   (collar_fail),
    .macro_bist_en (resid_bist_en),
    .block         (resid_block),
    .hold          (resid_hold),
    .cmd           (resid_cmd),
    .bist_fail     (resid_fail)
  );

  // stop functional accesses from the first enable until a cycle after the last
  assign resid_stop = resid_block || resid_hold;

  logic        a_men0;
  logic [7:0]  a_addr0;
  logic [31:0] a_dout0;
  logic        b_men0;
  logic [7:0]  b_addr0;
  logic [31:0] b_din0;
  logic [31:0] b_dout0;
  logic        a_bist_men0;
  logic        a_bist_wen0;
  logic        a_bist_ren0;
  logic [7:0]  a_bist_addr0;
  logic [31:0] a_bist_din0;
  logic        b_bist_men0;
  logic        b_bist_wen0;
  logic        b_bist_ren0;
  logic [7:0]  b_bist_addr0;
  logic [31:0] b_bist_din0;

  integrator u_integrator0 (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .scan_en    (scan_en),
    .in_valid   (clean_valid[0]),
    .in_first   (clean_first[0]),
    .in_re      (clean_re[15:0]),
    .in_im      (clean_im[15:0]),
    .start      (int_start[0]),
    .stop       (bist_stop),
    .count      (int_count),
    .shift      (int_shift),
    .busy       (int_busy[0]),
    .done       (int_done[0]),
    .aborted    (int_aborted[0]),
    .host_read  (host_read[0]),
    .host_write (host_write[0]),
    .host_addr  (host_addr),
    .host_wdata (host_wdata),
    .host_rdata (host_rdata[31:0]),
    .mem_block  (resid_stop),
    .a_men      (a_men0),
    .a_addr     (a_addr0),
    .a_dout     (a_dout0),
    .b_men      (b_men0),
    .b_addr     (b_addr0),
    .b_din      (b_din0)
  );

  sram_2p_256x32 u_mem_resid0 (
    .clk         (clk),
    .a_men       (a_men0),
    .a_addr      (a_addr0),
    .a_dout      (a_dout0),
    .b_men       (b_men0),
    .b_addr      (b_addr0),
    .b_din       (b_din0),
    .b_dout      (b_dout0),
    .bist_en     (resid_bist_en[0]),
    .a_bist_men  (a_bist_men0),
    .a_bist_wen  (a_bist_wen0),
    .a_bist_ren  (a_bist_ren0),
    .a_bist_addr (a_bist_addr0),
    .a_bist_din  (a_bist_din0),
    .b_bist_men  (b_bist_men0),
    .b_bist_wen  (b_bist_wen0),
    .b_bist_ren  (b_bist_ren0),
    .b_bist_addr (b_bist_addr0),
    .b_bist_din  (b_bist_din0)
  );

  bist_collar u_collar_resid0 (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .scan_en     (scan_en),
    .bist_en     (resid_bist_en[0]),
    .cmd         (resid_cmd),
    .a_dout      (a_dout0),
    .b_dout      (b_dout0),
    .a_bist_men  (a_bist_men0),
    .a_bist_wen  (a_bist_wen0),
    .a_bist_ren  (a_bist_ren0),
    .a_bist_addr (a_bist_addr0),
    .a_bist_din  (a_bist_din0),
    .b_bist_men  (b_bist_men0),
    .b_bist_wen  (b_bist_wen0),
    .b_bist_ren  (b_bist_ren0),
    .b_bist_addr (b_bist_addr0),
    .b_bist_din  (b_bist_din0),
    .fail        (collar_fail[0])
  );

  logic        a_men1;
  logic [7:0]  a_addr1;
  logic [31:0] a_dout1;
  logic        b_men1;
  logic [7:0]  b_addr1;
  logic [31:0] b_din1;
  logic [31:0] b_dout1;
  logic        a_bist_men1;
  logic        a_bist_wen1;
  logic        a_bist_ren1;
  logic [7:0]  a_bist_addr1;
  logic [31:0] a_bist_din1;
  logic        b_bist_men1;
  logic        b_bist_wen1;
  logic        b_bist_ren1;
  logic [7:0]  b_bist_addr1;
  logic [31:0] b_bist_din1;

  integrator u_integrator1 (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .scan_en    (scan_en),
    .in_valid   (clean_valid[1]),
    .in_first   (clean_first[1]),
    .in_re      (clean_re[31:16]),
    .in_im      (clean_im[31:16]),
    .start      (int_start[1]),
    .stop       (bist_stop),
    .count      (int_count),
    .shift      (int_shift),
    .busy       (int_busy[1]),
    .done       (int_done[1]),
    .aborted    (int_aborted[1]),
    .host_read  (host_read[1]),
    .host_write (host_write[1]),
    .host_addr  (host_addr),
    .host_wdata (host_wdata),
    .host_rdata (host_rdata[63:32]),
    .mem_block  (resid_stop),
    .a_men      (a_men1),
    .a_addr     (a_addr1),
    .a_dout     (a_dout1),
    .b_men      (b_men1),
    .b_addr     (b_addr1),
    .b_din      (b_din1)
  );

  sram_2p_256x32 u_mem_resid1 (
    .clk         (clk),
    .a_men       (a_men1),
    .a_addr      (a_addr1),
    .a_dout      (a_dout1),
    .b_men       (b_men1),
    .b_addr      (b_addr1),
    .b_din       (b_din1),
    .b_dout      (b_dout1),
    .bist_en     (resid_bist_en[1]),
    .a_bist_men  (a_bist_men1),
    .a_bist_wen  (a_bist_wen1),
    .a_bist_ren  (a_bist_ren1),
    .a_bist_addr (a_bist_addr1),
    .a_bist_din  (a_bist_din1),
    .b_bist_men  (b_bist_men1),
    .b_bist_wen  (b_bist_wen1),
    .b_bist_ren  (b_bist_ren1),
    .b_bist_addr (b_bist_addr1),
    .b_bist_din  (b_bist_din1)
  );

  bist_collar u_collar_resid1 (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .scan_en     (scan_en),
    .bist_en     (resid_bist_en[1]),
    .cmd         (resid_cmd),
    .a_dout      (a_dout1),
    .b_dout      (b_dout1),
    .a_bist_men  (a_bist_men1),
    .a_bist_wen  (a_bist_wen1),
    .a_bist_ren  (a_bist_ren1),
    .a_bist_addr (a_bist_addr1),
    .a_bist_din  (a_bist_din1),
    .b_bist_men  (b_bist_men1),
    .b_bist_wen  (b_bist_wen1),
    .b_bist_ren  (b_bist_ren1),
    .b_bist_addr (b_bist_addr1),
    .b_bist_din  (b_bist_din1),
    .fail        (collar_fail[1])
  );

  logic        a_men2;
  logic [7:0]  a_addr2;
  logic [31:0] a_dout2;
  logic        b_men2;
  logic [7:0]  b_addr2;
  logic [31:0] b_din2;
  logic [31:0] b_dout2;
  logic        a_bist_men2;
  logic        a_bist_wen2;
  logic        a_bist_ren2;
  logic [7:0]  a_bist_addr2;
  logic [31:0] a_bist_din2;
  logic        b_bist_men2;
  logic        b_bist_wen2;
  logic        b_bist_ren2;
  logic [7:0]  b_bist_addr2;
  logic [31:0] b_bist_din2;

  integrator u_integrator2 (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .scan_en    (scan_en),
    .in_valid   (clean_valid[2]),
    .in_first   (clean_first[2]),
    .in_re      (clean_re[47:32]),
    .in_im      (clean_im[47:32]),
    .start      (int_start[2]),
    .stop       (bist_stop),
    .count      (int_count),
    .shift      (int_shift),
    .busy       (int_busy[2]),
    .done       (int_done[2]),
    .aborted    (int_aborted[2]),
    .host_read  (host_read[2]),
    .host_write (host_write[2]),
    .host_addr  (host_addr),
    .host_wdata (host_wdata),
    .host_rdata (host_rdata[95:64]),
    .mem_block  (resid_stop),
    .a_men      (a_men2),
    .a_addr     (a_addr2),
    .a_dout     (a_dout2),
    .b_men      (b_men2),
    .b_addr     (b_addr2),
    .b_din      (b_din2)
  );

  sram_2p_256x32 u_mem_resid2 (
    .clk         (clk),
    .a_men       (a_men2),
    .a_addr      (a_addr2),
    .a_dout      (a_dout2),
    .b_men       (b_men2),
    .b_addr      (b_addr2),
    .b_din       (b_din2),
    .b_dout      (b_dout2),
    .bist_en     (resid_bist_en[2]),
    .a_bist_men  (a_bist_men2),
    .a_bist_wen  (a_bist_wen2),
    .a_bist_ren  (a_bist_ren2),
    .a_bist_addr (a_bist_addr2),
    .a_bist_din  (a_bist_din2),
    .b_bist_men  (b_bist_men2),
    .b_bist_wen  (b_bist_wen2),
    .b_bist_ren  (b_bist_ren2),
    .b_bist_addr (b_bist_addr2),
    .b_bist_din  (b_bist_din2)
  );

  bist_collar u_collar_resid2 (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .scan_en     (scan_en),
    .bist_en     (resid_bist_en[2]),
    .cmd         (resid_cmd),
    .a_dout      (a_dout2),
    .b_dout      (b_dout2),
    .a_bist_men  (a_bist_men2),
    .a_bist_wen  (a_bist_wen2),
    .a_bist_ren  (a_bist_ren2),
    .a_bist_addr (a_bist_addr2),
    .a_bist_din  (a_bist_din2),
    .b_bist_men  (b_bist_men2),
    .b_bist_wen  (b_bist_wen2),
    .b_bist_ren  (b_bist_ren2),
    .b_bist_addr (b_bist_addr2),
    .b_bist_din  (b_bist_din2),
    .fail        (collar_fail[2])
  );

  logic        a_men3;
  logic [7:0]  a_addr3;
  logic [31:0] a_dout3;
  logic        b_men3;
  logic [7:0]  b_addr3;
  logic [31:0] b_din3;
  logic [31:0] b_dout3;
  logic        a_bist_men3;
  logic        a_bist_wen3;
  logic        a_bist_ren3;
  logic [7:0]  a_bist_addr3;
  logic [31:0] a_bist_din3;
  logic        b_bist_men3;
  logic        b_bist_wen3;
  logic        b_bist_ren3;
  logic [7:0]  b_bist_addr3;
  logic [31:0] b_bist_din3;

  integrator u_integrator3 (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .scan_en    (scan_en),
    .in_valid   (clean_valid[3]),
    .in_first   (clean_first[3]),
    .in_re      (clean_re[63:48]),
    .in_im      (clean_im[63:48]),
    .start      (int_start[3]),
    .stop       (bist_stop),
    .count      (int_count),
    .shift      (int_shift),
    .busy       (int_busy[3]),
    .done       (int_done[3]),
    .aborted    (int_aborted[3]),
    .host_read  (host_read[3]),
    .host_write (host_write[3]),
    .host_addr  (host_addr),
    .host_wdata (host_wdata),
    .host_rdata (host_rdata[127:96]),
    .mem_block  (resid_stop),
    .a_men      (a_men3),
    .a_addr     (a_addr3),
    .a_dout     (a_dout3),
    .b_men      (b_men3),
    .b_addr     (b_addr3),
    .b_din      (b_din3)
  );

  sram_2p_256x32 u_mem_resid3 (
    .clk         (clk),
    .a_men       (a_men3),
    .a_addr      (a_addr3),
    .a_dout      (a_dout3),
    .b_men       (b_men3),
    .b_addr      (b_addr3),
    .b_din       (b_din3),
    .b_dout      (b_dout3),
    .bist_en     (resid_bist_en[3]),
    .a_bist_men  (a_bist_men3),
    .a_bist_wen  (a_bist_wen3),
    .a_bist_ren  (a_bist_ren3),
    .a_bist_addr (a_bist_addr3),
    .a_bist_din  (a_bist_din3),
    .b_bist_men  (b_bist_men3),
    .b_bist_wen  (b_bist_wen3),
    .b_bist_ren  (b_bist_ren3),
    .b_bist_addr (b_bist_addr3),
    .b_bist_din  (b_bist_din3)
  );

  bist_collar u_collar_resid3 (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .scan_en     (scan_en),
    .bist_en     (resid_bist_en[3]),
    .cmd         (resid_cmd),
    .a_dout      (a_dout3),
    .b_dout      (b_dout3),
    .a_bist_men  (a_bist_men3),
    .a_bist_wen  (a_bist_wen3),
    .a_bist_ren  (a_bist_ren3),
    .a_bist_addr (a_bist_addr3),
    .a_bist_din  (a_bist_din3),
    .b_bist_men  (b_bist_men3),
    .b_bist_wen  (b_bist_wen3),
    .b_bist_ren  (b_bist_ren3),
    .b_bist_addr (b_bist_addr3),
    .b_bist_din  (b_bist_din3),
    .fail        (collar_fail[3])
  );

endmodule
