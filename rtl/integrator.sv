// Residual power integrator
module integrator (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        in_valid,
  input  logic        in_first,
  input  logic [15:0] in_re,
  input  logic [15:0] in_im,
  input  logic        start,
  input  logic        stop,
  input  logic [15:0] count,
  input  logic [4:0]  shift,
  output logic        busy,
  output logic        done,
  output logic        aborted,
  input  logic        host_read,
  input  logic        host_write,
  input  logic [7:0]  host_addr,
  input  logic [31:0] host_wdata,
  output logic [31:0] host_rdata,
  input  logic        mem_block,
  output logic        a_men,
  output logic [7:0]  a_addr,
  input  logic [31:0] a_dout,
  output logic        b_men,
  output logic [7:0]  b_addr,
  output logic [31:0] b_din
);

  typedef enum logic [1:0] {
    IDLE,
    ARMED,
    RUNNING,
    FLUSH
  } state_t;

  state_t state;

  logic [7:0] bin_index;
  logic       bin_known;
  logic       boundary;
  logic       complete;
  logic [7:0] this_index;

  // locate the bin in its spectrum
  assign boundary   = in_valid && (in_first || (bin_known && bin_index == 8'd255));
  assign complete   = bin_known && bin_index == 8'd255;
  assign this_index = boundary ? 8'd0 : bin_index + 8'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bin_index <= 8'd0;
      bin_known <= 1'b0;
    end else if (in_valid) begin
      bin_index <= this_index;
      bin_known <= bin_known || in_first;
    end
  end

  logic [15:0] spectrum;
  logic        add_mode;
  logic [15:0] count_copy;
  logic [4:0]  shift_copy;
  logic        take;
  logic        take_add;
  logic        take_last;
  logic        final_write;
  logic        flush;

  // choose what the bin does
  always_comb begin
    take      = 1'b0;
    take_add  = 1'b0;
    take_last = 1'b0;
    case (state)
      ARMED: begin
        take = boundary;
      end
      RUNNING: begin
        take      = in_valid;
        take_add  = boundary ? complete : add_mode;
        take_last = in_valid && !boundary && this_index == 8'd255 && spectrum == count_copy;
      end
      default: begin
        take = 1'b0;
      end
    endcase
  end

  assign busy  = state != IDLE;
  assign flush = start || stop;

  // run the integration
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state   <= IDLE;
      done    <= 1'b0;
      aborted <= 1'b0;
    end else if (start) begin
      state   <= ARMED;
      done    <= 1'b0;
      aborted <= 1'b0;
    end else if (stop) begin
      state   <= IDLE;
      aborted <= aborted || busy;
    end else begin
      case (state)
        ARMED: begin
          if (boundary) begin
            state <= RUNNING;
          end
        end
        RUNNING: begin
          if (take_last) begin
            state <= FLUSH;
          end
        end
        FLUSH: begin
          if (final_write) begin
            state <= IDLE;
            done  <= 1'b1;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // count the spectra at each boundary, from 1 after the first
  logic spectrum_load;
  logic clk_spectrum;

  assign spectrum_load = !flush && boundary && (state == ARMED || (state == RUNNING && !take_last));

  clock_gate u_gate_spectrum (
    .clk         (clk),
    .enable      (spectrum_load),
    .test_enable (scan_en),
    .gated_clk   (clk_spectrum)
  );

  always_ff @(posedge clk_spectrum or negedge rst_n) begin
    if (!rst_n) begin
      spectrum <= 16'd0;
      add_mode <= 1'b0;
    end else if (state == RUNNING && complete) begin
      spectrum <= spectrum + 16'd1;
      add_mode <= 1'b1;
    end else begin
      spectrum <= 16'd1;
      add_mode <= 1'b0;
    end
  end

  logic clk_copy;

  clock_gate u_gate_copy (
    .clk         (clk),
    .enable      (start),
    .test_enable (scan_en),
    .gated_clk   (clk_copy)
  );

  // copy the settings at the start
  always_ff @(posedge clk_copy) begin
    count_copy <= count;
    shift_copy <= shift;
  end

  logic [31:0] square_sum;

  squarer u_squarer (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .valid   (take),
    .re      (in_re),
    .im      (in_im),
    .sum     (square_sum)
  );

  logic       stage1_valid;
  logic       stage1_add;
  logic       stage1_last;
  logic [7:0] stage1_addr;
  logic       stage2_valid;
  logic       stage2_add;
  logic       stage2_last;
  logic [7:0] stage2_addr;
  logic       stage3_valid;
  logic       stage3_add;
  logic       stage3_last;
  logic [7:0] stage3_addr;
  logic       stage4_valid;
  logic       stage4_add;
  logic       stage4_last;
  logic [7:0] stage4_addr;
  logic       write_last;

  // carry the bin beside the squarer; a start or stop drops it
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage1_valid <= 1'b0;
      stage2_valid <= 1'b0;
      stage3_valid <= 1'b0;
      stage4_valid <= 1'b0;
      stage1_add   <= 1'b0;
      stage2_add   <= 1'b0;
      stage3_add   <= 1'b0;
      stage4_add   <= 1'b0;
      stage1_last  <= 1'b0;
      stage2_last  <= 1'b0;
      stage3_last  <= 1'b0;
      stage4_last  <= 1'b0;
      write_last   <= 1'b0;
    end else begin
      stage1_valid <= take && !flush;
      stage2_valid <= stage1_valid && !flush;
      stage3_valid <= stage2_valid && !flush;
      stage4_valid <= stage3_valid && !flush;
      stage1_add   <= take_add;
      stage2_add   <= stage1_add;
      stage3_add   <= stage2_add;
      stage4_add   <= stage3_add;
      stage1_last  <= take_last && !flush;
      stage2_last  <= stage1_last && !flush;
      stage3_last  <= stage2_last && !flush;
      stage4_last  <= stage3_last && !flush;
      write_last   <= stage4_last && stage4_valid && !flush;
    end
  end

  always_ff @(posedge clk) begin
    stage1_addr <= this_index;
    stage2_addr <= stage1_addr;
    stage3_addr <= stage2_addr;
    stage4_addr <= stage3_addr;
  end

  assign final_write = write_last;

  logic pipe_read;
  logic pipe_write;
  logic a_request;
  logic b_request;
  logic a_read;

  // read the old word for an add, two edges after the bin
  assign pipe_read  = stage1_valid && stage1_add && !flush;
  assign pipe_write = stage4_valid && !flush;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      a_request <= 1'b0;
      b_request <= 1'b0;
      a_read    <= 1'b0;
    end else begin
      a_request <= pipe_read || host_read;
      b_request <= pipe_write || host_write;
      a_read    <= a_men;
    end
  end

  // keep the stream off the memory in the cycles around a BIST_EN change
  assign a_men = a_request && !mem_block;
  assign b_men = b_request && !mem_block;

  logic clk_a_addr;

  clock_gate u_gate_a_addr (
    .clk         (clk),
    .enable      (pipe_read || host_read),
    .test_enable (scan_en),
    .gated_clk   (clk_a_addr)
  );

  always_ff @(posedge clk_a_addr) begin
    a_addr <= pipe_read ? stage1_addr : host_addr;
  end

  logic clk_read_data;

  clock_gate u_gate_read_data (
    .clk         (clk),
    .enable      (a_read),
    .test_enable (scan_en),
    .gated_clk   (clk_read_data)
  );

  // register the read data at the memory pins
  always_ff @(posedge clk_read_data) begin
    host_rdata <= a_dout;
  end

  logic        clk_shifted;
  logic [31:0] shifted;

  clock_gate u_gate_shifted (
    .clk         (clk),
    .enable      (stage3_valid),
    .test_enable (scan_en),
    .gated_clk   (clk_shifted)
  );

  // scale the squared bin
  always_ff @(posedge clk_shifted) begin
    shifted <= square_sum >> shift_copy;
  end

  logic [32:0] total;
  logic [31:0] stored;

  // add with saturation, or write the first spectrum
  assign total  = {1'b0, host_rdata} + {1'b0, shifted};
  assign stored = total[32] ? 32'hFFFF_FFFF : total[31:0];

  logic clk_write;

  clock_gate u_gate_write (
    .clk         (clk),
    .enable      (pipe_write || host_write),
    .test_enable (scan_en),
    .gated_clk   (clk_write)
  );

  always_ff @(posedge clk_write) begin
    if (pipe_write) begin
      b_addr <= stage4_addr;
      b_din  <= stage4_add ? stored : shifted;
    end else begin
      b_addr <= host_addr;
      b_din  <= host_wdata;
    end
  end

endmodule
