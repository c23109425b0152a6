// Configuration ring master and echo monitor
module npe_ring_master (
  input  logic       ring_clk,
  input  logic       ring_rst_n,
  output logic [7:0] ring_in_data,
  output logic       ring_in_frame,
  input  logic [7:0] ring_out_data,
  input  logic       ring_out_frame
);

  // ring cycle count, advanced at every rising edge
  longint ring_cycle = 0;

  // last echoed frame, bytes 0 to 3 from the top
  logic [31:0] echo_word = '0;
  longint      echo_cycle = 0;
  int          echo_count = 0;
  int          cut_count = 0;

  logic [31:0] partial_word = '0;
  longint      partial_cycle = 0;
  int          partial_length = 0;

  initial begin
    ring_in_data = '0;
    ring_in_frame = 1'b0;
  end

  // echo capture, dropped while the ring is in reset
  always @(posedge ring_clk) begin
    ring_cycle++;
    if (ring_rst_n !== 1'b1) begin
      partial_length = 0;
    end else if (ring_out_frame === 1'b1) begin
      if (partial_length != 0)
        cut_count++;
      partial_word = {ring_out_data, 24'h000000};
      partial_cycle = ring_cycle;
      partial_length = 1;
    end else if (partial_length != 0) begin
      partial_word[8 * (3 - partial_length) +: 8] = ring_out_data;
      partial_length++;
      if (partial_length == 4) begin
        echo_word = partial_word;
        echo_cycle = partial_cycle;
        echo_count++;
        partial_length = 0;
      end
    end
  end

  // Send one frame of 'length' bytes. The caller stands at a falling edge of
  // ring_clk, and the task returns at one.
  task automatic send(input logic [7:0] hop, input logic write, input logic [6:0] address,
                      input logic [15:0] data, input int length, output longint first_cycle);
    logic [7:0] bytes [4];

    bytes[0] = hop;
    bytes[1] = {write, address};
    bytes[2] = data[7:0];
    bytes[3] = data[15:8];
    first_cycle = ring_cycle + 1;
    for (int k = 0; k < length; k++) begin
      ring_in_frame = (k == 0);
      ring_in_data = bytes[k];
      @(negedge ring_clk);
    end
    ring_in_frame = 1'b0;
    ring_in_data = '0;
  endtask

  // Drive one byte for one ring cycle, from a falling edge of ring_clk to the
  // next, and return ring_out as it stands at that next falling edge.
  task automatic pass_byte(input logic [7:0] data, input logic frame, output logic [8:0] seen);
    ring_in_frame = frame;
    ring_in_data = data;
    @(negedge ring_clk);
    seen = {ring_out_frame, ring_out_data};
    ring_in_frame = 1'b0;
    ring_in_data = '0;
  endtask

  // Send a whole frame and collect its echo, which must start one ring cycle
  // after the frame. Five ring cycles in all. The echo of a frame sent just
  // before may complete in the same time, so only the last echo counts.
  task automatic transfer(input logic [7:0] hop, input logic write, input logic [6:0] address,
                          input logic [15:0] data, output logic echoed, output logic on_time,
                          output logic [31:0] echo);
    int     count_before;
    longint first_cycle;

    count_before = echo_count;
    send(hop, write, address, data, 4, first_cycle);
    @(negedge ring_clk);
    echoed = (echo_count != count_before) && (echo_cycle >= first_cycle);
    on_time = echoed && (echo_cycle == first_cycle + 1);
    echo = echo_word;
  endtask

endmodule
