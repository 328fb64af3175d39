// Control-port register file
module reg_file
  import grouper_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         access,
  input  logic         access_write,
  input  logic [11:0]  access_addr,
  input  logic [31:0]  access_wdata,
  output logic         access_done,
  output logic [31:0]  access_rdata,
  output logic         access_err,
  output logic [3:0]   cfg_adapt,
  output logic [3:0]   cfg_freeze,
  output logic [15:0]  cfg_shift,
  output logic [3:0]   cfg_clear,
  input  logic [3:0]   frame_err_in,
  input  logic [3:0]   bist_unlock,
  input  logic         bist_running,
  output logic [3:0]   int_start,
  output logic [15:0]  int_count,
  output logic [4:0]   int_shift,
  input  logic [3:0]   int_busy,
  input  logic [3:0]   int_done,
  input  logic [3:0]   int_aborted,
  output logic [3:0]   host_read,
  output logic [3:0]   host_write,
  output logic [7:0]   host_addr,
  output logic [31:0]  host_wdata,
  input  logic [127:0] host_rdata
);

  logic [7:0] ctrl;
  logic [3:0] frame_err;

  assign cfg_adapt  = ctrl[3:0];
  assign cfg_freeze = ctrl[7:4];

  logic       is_register;
  logic       is_memory;
  logic [1:0] memory_if;
  logic [3:0] memory_select;
  logic       memory_refused;

  // decode the address
  assign is_register    = access_addr[11:10] == 2'b00;
  assign is_memory      = access_addr[11:10] == 2'b01;
  assign memory_if      = access_addr[9:8];
  assign memory_select  = 4'b0001 << memory_if;
  assign memory_refused = bist_running || (int_busy & memory_select) != 4'd0;

  logic        mapped;
  logic        read_only;
  logic [31:0] register_value;

  always_comb begin
    mapped         = is_register;
    read_only      = 1'b0;
    register_value = 32'd0;
    case (access_addr)
      REG_ID: begin
        register_value = ID_VALUE;
        read_only      = 1'b1;
      end
      REG_CTRL: begin
        register_value = {24'd0, ctrl};
      end
      REG_CLEAR: begin
        register_value = 32'd0;
      end
      REG_SHIFT: begin
        register_value = {16'd0, cfg_shift};
      end
      REG_FRAME_ERR: begin
        register_value = {28'd0, frame_err};
        read_only      = 1'b1;
      end
      REG_INT_COUNT: begin
        register_value = {16'd0, int_count};
      end
      REG_INT_SHIFT: begin
        register_value = {27'd0, int_shift};
      end
      REG_INT_START: begin
        register_value = 32'd0;
      end
      REG_INT_STATUS: begin
        register_value = {20'd0, int_aborted, int_done, int_busy};
        read_only      = 1'b1;
      end
      default: begin
        mapped = 1'b0;
      end
    endcase
  end

  logic write_ctrl;
  logic write_clear;
  logic write_shift;
  logic write_count;
  logic write_int_shift;
  logic write_start;

  // write strobes
  assign write_ctrl      = access && access_write && access_addr == REG_CTRL;
  assign write_clear     = access && access_write && access_addr == REG_CLEAR;
  assign write_shift     = access && access_write && access_addr == REG_SHIFT;
  assign write_count     = access && access_write && access_addr == REG_INT_COUNT;
  assign write_int_shift = access && access_write && access_addr == REG_INT_SHIFT;
  assign write_start     = access && access_write && access_addr == REG_INT_START;

  logic memory_read;
  logic memory_write;

  // hand residual-memory accesses to the integrators
  assign memory_read  = access && is_memory && !access_write && !memory_refused;
  assign memory_write = access && is_memory && access_write && !memory_refused;
  assign host_read    = memory_read ? memory_select : 4'd0;
  assign host_write   = memory_write ? memory_select : 4'd0;
  assign host_addr    = access_addr[7:0];
  assign host_wdata   = access_wdata;

  logic [2:0] read_wait;

  // the read data reaches the integrator's register three cycles later
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_wait <= 3'd0;
    end else begin
      read_wait <= {read_wait[1:0], memory_read};
    end
  end

  logic [31:0] memory_value;

  always_comb begin
    case (memory_if)
      2'd0: memory_value = host_rdata[31:0];
      2'd1: memory_value = host_rdata[63:32];
      2'd2: memory_value = host_rdata[95:64];
      default: memory_value = host_rdata[127:96];
    endcase
  end

  // reply
  always_comb begin
    access_done  = read_wait[2] || (access && !memory_read);
    access_rdata = 32'd0;
    access_err   = 1'b0;
    if (read_wait[2]) begin
      access_rdata = memory_value;
    end else if (is_memory) begin
      access_err = memory_refused;
    end else if (!mapped) begin
      access_err = 1'b1;
    end else if (access_write) begin
      access_err = read_only;
    end else begin
      access_rdata = register_value;
    end
  end

  logic clk_ctrl;
  logic clk_shift;
  logic clk_count;
  logic clk_int_shift;

  clock_gate u_gate_ctrl (
    .clk         (clk),
    .enable      (write_ctrl),
    .test_enable (scan_en),
    .gated_clk   (clk_ctrl)
  );

  clock_gate u_gate_shift (
    .clk         (clk),
    .enable      (write_shift),
    .test_enable (scan_en),
    .gated_clk   (clk_shift)
  );

  clock_gate u_gate_count (
    .clk         (clk),
    .enable      (write_count),
    .test_enable (scan_en),
    .gated_clk   (clk_count)
  );

  clock_gate u_gate_int_shift (
    .clk         (clk),
    .enable      (write_int_shift),
    .test_enable (scan_en),
    .gated_clk   (clk_int_shift)
  );

  // settings
  always_ff @(posedge clk_ctrl or negedge rst_n) begin
    if (!rst_n) begin
      ctrl <= 8'h0F;
    end else begin
      ctrl <= access_wdata[7:0];
    end
  end

  logic [15:0] shift_limited;

  // store a forgetting shift above the maximum as the maximum
  assign shift_limited[3:0]   = access_wdata[3:0] > 4'(MAX_SHIFT) ? 4'(MAX_SHIFT) : access_wdata[3:0];
  assign shift_limited[7:4]   = access_wdata[7:4] > 4'(MAX_SHIFT) ? 4'(MAX_SHIFT) : access_wdata[7:4];
  assign shift_limited[11:8]  = access_wdata[11:8] > 4'(MAX_SHIFT) ? 4'(MAX_SHIFT) : access_wdata[11:8];
  assign shift_limited[15:12] = access_wdata[15:12] > 4'(MAX_SHIFT) ? 4'(MAX_SHIFT) : access_wdata[15:12];

  always_ff @(posedge clk_shift or negedge rst_n) begin
    if (!rst_n) begin
      cfg_shift <= {4{RESET_SHIFT}};
    end else begin
      cfg_shift <= shift_limited;
    end
  end

  always_ff @(posedge clk_count or negedge rst_n) begin
    if (!rst_n) begin
      int_count <= RESET_INT_COUNT;
    end else if (access_wdata[15:0] == 16'd0) begin
      int_count <= 16'd1;
    end else begin
      int_count <= access_wdata[15:0];
    end
  end

  always_ff @(posedge clk_int_shift or negedge rst_n) begin
    if (!rst_n) begin
      int_shift <= 5'd0;
    end else begin
      int_shift <= access_wdata[4:0];
    end
  end

  // pulses to the partitions and integrators
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_clear <= 4'd0;
      int_start <= 4'd0;
    end else begin
      cfg_clear <= (write_clear ? access_wdata[3:0] : 4'd0) | bist_unlock;
      int_start <= write_start ? access_wdata[3:0] : 4'd0;
    end
  end

  logic [2:0] clear_wait0;
  logic [2:0] clear_wait1;
  logic [2:0] clear_wait2;
  logic [2:0] clear_wait3;
  logic [3:0] clear_settled;

  // The partition's own bit takes a few cycles to fall after a clear, so it
  // is ignored for seven cycles after each clear pulse.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clear_wait0 <= 3'd0;
      clear_wait1 <= 3'd0;
      clear_wait2 <= 3'd0;
      clear_wait3 <= 3'd0;
    end else begin
      clear_wait0 <= cfg_clear[0] ? 3'd7 : clear_wait0 - 3'(clear_wait0 != 3'd0);
      clear_wait1 <= cfg_clear[1] ? 3'd7 : clear_wait1 - 3'(clear_wait1 != 3'd0);
      clear_wait2 <= cfg_clear[2] ? 3'd7 : clear_wait2 - 3'(clear_wait2 != 3'd0);
      clear_wait3 <= cfg_clear[3] ? 3'd7 : clear_wait3 - 3'(clear_wait3 != 3'd0);
    end
  end

  assign clear_settled[0] = !cfg_clear[0] && clear_wait0 == 3'd0;
  assign clear_settled[1] = !cfg_clear[1] && clear_wait1 == 3'd0;
  assign clear_settled[2] = !cfg_clear[2] && clear_wait2 == 3'd0;
  assign clear_settled[3] = !cfg_clear[3] && clear_wait3 == 3'd0;

  logic [3:0] frame_clear;

  // Keep a sticky copy of each partition's framing error. A clear that
  // unlocks a partition after BIST resets the partition's bit, not this one.
  assign frame_clear = write_clear ? access_wdata[3:0] : 4'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_err <= 4'd0;
    end else begin
      frame_err <= (frame_err | (frame_err_in & clear_settled)) & ~frame_clear;
    end
  end

endmodule
