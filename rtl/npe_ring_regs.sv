// Configuration ring stage and register map
//
// Every byte on ring_in passes to ring_out one ring cycle later, and the first byte of a frame,
// its hop count, leaves decremented. The node that receives hop count 0 executes the frame: a read
// replaces bytes 2 and 3 with the register value, and a write takes effect with byte 3. A frame cut
// short by a new frame marker never reaches byte 3, so it is discarded.
module npe_ring_regs
  import npe_pkg::*;
(
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        scan_en,

  // ring
  input  logic [7:0]  ring_in_data,
  input  logic        ring_in_frame,
  output logic [7:0]  ring_out_data,
  output logic        ring_out_frame,

  // configuration registers
  output logic        enable,
  output logic [3:0]  forget_k,
  output logic [15:0] init_diag,
  output logic [9:0]  target0,
  output logic [9:0]  target1,
  output logic [9:0]  target2,
  output logic        config_write,

  // status copies
  input  logic        head_busy,
  input  logic [3:0]  head,
  input  logic [15:0] vec_dropped,
  input  logic [15:0] dec_dropped,
  input  logic [15:0] smp_dropped,
  input  logic [31:0] updates
);

  localparam logic [15:0] IDENTITY = 16'h4E00 | 16'(ORDER);

  // frame position: 0 idle, else the index of the byte expected next
  logic [1:0] next_byte;
  logic       execute;
  logic [7:0] command;
  logic [7:0] held_byte;

  logic at_byte1;
  logic at_byte2;
  logic at_byte3;

  assign at_byte1 = !ring_in_frame && next_byte == 2'd1;
  assign at_byte2 = !ring_in_frame && next_byte == 2'd2;
  assign at_byte3 = !ring_in_frame && next_byte == 2'd3;

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      next_byte <= 2'd0;
    end else if (ring_in_frame) begin
      next_byte <= 2'd1;
    end else if (next_byte != 2'd0) begin
      next_byte <= next_byte + 2'd1;
    end
  end

  // hop count and command
  always_ff @(posedge ring_clk) begin
    if (ring_in_frame) begin
      execute <= ring_in_data == 8'd0;
    end
    if (at_byte1) begin
      command <= ring_in_data;
    end
  end

  logic       command_write;
  logic [6:0] address;

  assign command_write = command[7];
  assign address = command[6:0];

  // read value
  logic [15:0] read_value;

  always_comb begin
    read_value = 16'h0000;
    case (address)
      7'h00: read_value[0] = enable;
      7'h01: read_value[3:0] = forget_k;
      7'h02: read_value = init_diag;
      7'h03: read_value[9:0] = target0;
      7'h04: read_value[9:0] = target1;
      7'h05: read_value[9:0] = target2;
      7'h08: read_value = {8'h00, head, 3'b000, head_busy};
      7'h09: read_value = vec_dropped;
      7'h0A: read_value = dec_dropped;
      7'h0B: read_value = smp_dropped;
      7'h0C: read_value = updates[15:0];
      7'h0D: read_value = updates[31:16];
      7'h0F: read_value = IDENTITY;
      default: read_value = 16'h0000;
    endcase
  end

  // Byte 2 holds the write data's low byte, or the read value's high byte so that a read returns
  // one snapshot even when the status copies change between bytes 2 and 3.
  logic read_byte2;
  logic read_byte3;

  assign read_byte2 = at_byte2 && execute && !command_write;
  assign read_byte3 = at_byte3 && execute && !command_write;

  always_ff @(posedge ring_clk) begin
    if (at_byte2) begin
      held_byte <= command_write ? ring_in_data : read_value[15:8];
    end
  end

  // registered pass-through
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      ring_out_frame <= 1'b0;
      ring_out_data <= 8'h00;
    end else begin
      ring_out_frame <= ring_in_frame;
      if (ring_in_frame) begin
        ring_out_data <= ring_in_data - 8'd1;
      end else if (read_byte2) begin
        ring_out_data <= read_value[7:0];
      end else if (read_byte3) begin
        ring_out_data <= held_byte;
      end else begin
        ring_out_data <= ring_in_data;
      end
    end
  end

  // write strobes
  logic        write_strobe;
  logic [15:0] write_data;
  logic [5:0]  register_load;

  assign write_strobe = at_byte3 && execute && command_write;
  assign write_data = {ring_in_data, held_byte};

  always_comb begin
    for (int index = 0; index < 6; index++) begin
      register_load[index] = write_strobe && address == 7'(index);
    end
  end

  assign config_write = |register_load;

  function automatic logic [3:0] clamp_k(input logic [3:0] value);
    if (value < 4'd2) begin
      return 4'd2;
    end else if (value > 4'd10) begin
      return 4'd10;
    end
    return value;
  endfunction

  // configuration registers, one clock gate each
  logic [5:0] register_clk;

  for (genvar index = 0; index < 6; index++) begin : g_gate
    npe_clock_gate u_gate (
      .clk(ring_clk),
      .enable(register_load[index] || !ring_rst_n),
      .scan_en(scan_en),
      .gclk(register_clk[index])
    );
  end

  always_ff @(posedge register_clk[0]) begin
    if (!ring_rst_n) begin
      enable <= 1'b0;
    end else begin
      enable <= write_data[0];
    end
  end

  always_ff @(posedge register_clk[1]) begin
    if (!ring_rst_n) begin
      forget_k <= 4'd6;
    end else begin
      forget_k <= clamp_k(write_data[3:0]);
    end
  end

  always_ff @(posedge register_clk[2]) begin
    if (!ring_rst_n) begin
      init_diag <= 16'd64;
    end else begin
      init_diag <= write_data;
    end
  end

  always_ff @(posedge register_clk[3]) begin
    if (!ring_rst_n) begin
      target0 <= 10'd0;
    end else begin
      target0 <= write_data[9:0];
    end
  end

  always_ff @(posedge register_clk[4]) begin
    if (!ring_rst_n) begin
      target1 <= 10'd0;
    end else begin
      target1 <= write_data[9:0];
    end
  end

  always_ff @(posedge register_clk[5]) begin
    if (!ring_rst_n) begin
      target2 <= 10'd0;
    end else begin
      target2 <= write_data[9:0];
    end
  end

endmodule
