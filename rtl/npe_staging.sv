// Staging buffer: an update's finished rows 0 to ORDER-2 with their reciprocals,
// held by issue tag until the back-substitution takes them at row ORDER-1's write-back
module npe_staging
  import npe_pkg::*;
#(
  parameter int SLOTS = 5,
  parameter int ROW_W = ORDER * ENTRY_W + 21,
  localparam int TAG_W = $clog2(SLOTS)
) (
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        scan_en,
  input  logic                        write_valid,
  input  logic [TAG_W-1:0]            write_slot,
  input  logic [1:0]                  write_row,
  input  logic [ROW_W-1:0]            write_data,
  input  logic [TAG_W-1:0]            read_slot,
  output logic [ORDER-2:0][ROW_W-1:0] read_data
);

  wire [ORDER-2:0][ROW_W-1:0] slot_data [SLOTS];

  for (genvar slot = 0; slot < SLOTS; slot++) begin : g_slot
    for (genvar row = 0; row < ORDER - 1; row++) begin : g_row
      npe_pipe_reg #(.WIDTH(ROW_W)) u_reg (
        .clk     (clk),
        .rst_n   (rst_n),
        .scan_en (scan_en),
        .enable  (write_valid && write_slot == TAG_W'(slot) && write_row == 2'(row)),
        .d       (write_data),
        .q       (slot_data[slot][row])
      );
    end
  end

  // tags above SLOTS - 1 never occur
  always_comb begin
    read_data = slot_data[0];
    for (int slot = 1; slot < SLOTS; slot++) begin
      if (read_slot == TAG_W'(slot)) begin
        read_data = slot_data[slot];
      end
    end
  end

endmodule
