// Feeder: parks sample pairs until their decisions arrive, then reads them back in decision order.
// A pair that finds the parking full parks in place of the oldest pair, which is discarded, so the
// parking always holds the newest pairs and a new stream's marked pair always finds a place.
// Pairs go two a word into two single-port banks that alternate by word. A read takes its pair from
// the stream table (a jump), the word held from the previous read, the packing register, a pending
// write or the SRAM, so a bank sees an SRAM read at most every other cycle and a write that meets a
// read goes in the next cycle. The read pair then feeds the noise and window former.
module npe_feeder
  import npe_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          scan_en,

  input  logic                          det_smp_valid,
  input  logic                          det_smp_first,
  input  logic [2:0]                    det_smp_stream,
  input  logic [2*SAMPLE_W-1:0]         det_smp_data,
  input  logic                          det_dec_valid,
  input  logic                          det_dec_first,
  input  logic [2:0]                    det_dec_stream,
  input  logic [1:0]                    det_dec_bits,
  input  logic                          det_head_valid,
  input  logic [3:0]                    det_head_id,
  input  logic                          det_head_busy,

  input  logic                          switching,
  input  logic                          active_enable,
  input  logic [SAMPLE_W-1:0]           target0,
  input  logic [SAMPLE_W-1:0]           target1,
  input  logic [SAMPLE_W-1:0]           target2,

  output logic [1:0]                    ram_ce,
  output logic [1:0]                    ram_we,
  output logic [1:0][7:0]               ram_addr,
  output logic [1:0][63:0]              ram_wdata,
  input  logic [1:0][63:0]              ram_rdata,

  output logic                          head_mark,
  output logic                          switch_start,
  output logic [3:0]                    switch_head,
  output logic                          dec_drop,
  output logic                          smp_drop,
  output logic                          switch_drop,

  output logic [1:0]                    vec_valid,
  output logic [9:0]                    vec_pattern,
  output logic [2*NCOL*NOISE_W-1:0]     vec_noise
);

  localparam int INDEX_W = 11;
  localparam int ADDR_W = 8;
  localparam int STREAMS = 8;
  localparam int PAIR_W = 2 * SAMPLE_W + 1;
  localparam int HALF_W = 32;
  localparam logic [INDEX_W-1:0] WRAP = 11'h400;

  localparam logic [1:0] SOURCE_SRAM = 2'd0;
  localparam logic [1:0] SOURCE_FORWARD = 2'd1;
  localparam logic [1:0] SOURCE_HELD = 2'd2;

  // input registers
  // A pair is accepted, and a head request marked, by conditions known at the port.
  logic sample_accept;
  logic accept_next;
  logic mark_candidate;
  logic mark_accept;
  logic started_next;
  logic full_next;
  logic in_smp_first;
  logic [2:0] in_smp_stream;
  logic [2*SAMPLE_W-1:0] in_smp_data;
  logic in_dec_valid;
  logic in_dec_first;
  logic [STREAMS-1:0] in_dec_select;
  logic in_dec_hit;
  logic [STREAMS-1:0] table_valid_next;
  logic [1:0] in_dec_bits;
  logic [3:0] in_head_id;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sample_accept <= 1'b0;
      mark_accept <= 1'b0;
      in_dec_valid <= 1'b0;
    end else begin
      sample_accept <= accept_next;
      mark_accept <= mark_candidate;
      in_dec_valid <= det_dec_valid;
    end
  end

  assign accept_next = det_smp_valid && (started_next || det_smp_first);
  assign mark_candidate = accept_next && det_head_valid && !det_head_busy;

  always_ff @(posedge clk) begin
    in_smp_first <= det_smp_first;
    in_smp_stream <= det_smp_stream;
    in_dec_first <= det_dec_first;
    in_dec_select <= STREAMS'(1) << det_dec_stream;
    in_dec_hit <= table_valid_next[det_dec_stream];
    in_smp_data <= det_smp_data;
    in_dec_bits <= det_dec_bits;
    in_head_id <= det_head_id;
  end

  // feeder state
  logic [INDEX_W-1:0] write_index;
  logic [INDEX_W-1:0] read_index;
  logic started;
  logic aligned;
  logic held_valid;
  logic [PAIR_W-1:0] pack_pair;
  logic [1:0] buffer_valid;
  logic [1:0][ADDR_W-1:0] buffer_addr;
  logic [1:0][2*PAIR_W-1:0] buffer_data;
  logic [STREAMS-1:0] table_valid;
  logic [STREAMS-1:0][INDEX_W-1:0] table_index;
  logic [STREAMS-1:0][2*SAMPLE_W-1:0] table_samples;
  logic pending_valid;
  logic [INDEX_W-1:0] pending_index;
  logic [3:0] pending_head;

  // order of the marked pairs
  // Entries are loaded in pair order, so the order of two entries never changes while both are
  // valid. A jump retires every entry at or before its own by this order, with no index arithmetic.
  logic [STREAMS-1:0][STREAMS-1:0] table_older;
  logic [STREAMS-1:0] pending_before;
  logic [STREAMS-1:0][STREAMS-1:0] table_at_or_before;

  always_comb begin
    for (int stream = 0; stream < STREAMS; stream++) begin
      for (int other = 0; other < STREAMS; other++) begin
        if (stream == other) begin
          table_at_or_before[stream][other] = 1'b1;
        end else if (stream < other) begin
          table_at_or_before[stream][other] = table_older[stream][other];
        end else begin
          table_at_or_before[stream][other] = !table_older[other][stream];
        end
      end
    end
  end

  // decision
  // the stream's table entry is looked up as the decision is registered
  logic empty;
  logic full;
  logic jump;
  logic advance;
  logic take;
  logic discard;
  logic step;
  logic [INDEX_W-1:0] take_index;
  logic [STREAMS-1:0] table_passed;
  logic reach;

  // entry of the decision's stream
  logic [INDEX_W-1:0] select_index;
  logic [2*SAMPLE_W-1:0] select_samples;

  always_comb begin
    select_index = '0;
    select_samples = '0;
    for (int stream = 0; stream < STREAMS; stream++) begin
      select_index = select_index | (table_index[stream] & {INDEX_W{in_dec_select[stream]}});
      select_samples = select_samples | (table_samples[stream] & {(2 * SAMPLE_W){in_dec_select[stream]}});
    end
  end

  assign jump = in_dec_valid && in_dec_first && in_dec_hit;
  assign advance = in_dec_valid && !in_dec_first && aligned && !empty;
  assign take = jump || advance;
  assign take_index = jump ? select_index : read_index;

  // a pair parked at a full parking discards the oldest, which then passes like a taken one
  assign discard = sample_accept && full && !take;
  assign step = advance || discard;

  always_comb begin
    for (int stream = 0; stream < STREAMS; stream++) begin
      if (jump) begin
        table_passed[stream] = |(table_at_or_before[stream] & in_dec_select);
      end else begin
        table_passed[stream] = step && table_index[stream] == read_index;
      end
    end
  end

  assign reach = pending_valid && (jump ? |(pending_before & in_dec_select) : step && pending_index == read_index);

  // source of the pair taken
  logic read_bank;
  logic in_pack;
  logic in_buffer;
  logic [1:0] source;
  logic [2*PAIR_W-1:0] forward_word;
  logic hold_high;

  assign read_bank = read_index[1];
  assign in_pack = write_index[0] && read_index[INDEX_W-1:1] == write_index[INDEX_W-1:1];
  assign in_buffer = buffer_valid[read_bank] && buffer_addr[read_bank] == read_index[9:2];

  always_comb begin
    source = SOURCE_SRAM;
    forward_word = buffer_data[read_bank];
    if (jump) begin
      source = SOURCE_FORWARD;
      forward_word = {{PAIR_W{1'b0}}, 1'b1, select_samples};
    end else if (held_valid) begin
      source = SOURCE_HELD;
    end else if (in_pack) begin
      source = SOURCE_FORWARD;
      forward_word = {{PAIR_W{1'b0}}, pack_pair};
    end else if (in_buffer) begin
      source = SOURCE_FORWARD;
    end
  end

  // A read of the low pair from a whole word keeps the high pair for the next decision, so the
  // next pair never needs the same bank in the next cycle.
  assign hold_high = advance && !read_index[0] && !held_valid && !in_pack;

  // parking
  logic park;
  logic [PAIR_W-1:0] park_pair;
  logic [1:0] buffer_load;

  assign park = sample_accept;
  assign park_pair = {in_smp_first, in_smp_data};
  assign buffer_load[0] = park && write_index[0] && !write_index[1];
  assign buffer_load[1] = park && write_index[0] && write_index[1];
  assign head_mark = mark_accept;
  assign started_next = started || park;

  logic [INDEX_W-1:0] write_next;
  logic [INDEX_W-1:0] read_next;

  logic [INDEX_W-1:0] write_last;
  logic one_free;
  logic empty_next;

  assign write_next = write_index + INDEX_W'(park);
  assign read_next = (take ? take_index : read_index) + INDEX_W'(take || discard);

  // flags of the next count, by comparing the taken index with figures known from the registers
  assign write_last = write_index - 1'b1;
  assign one_free = (write_index + 1'b1) == (read_index ^ WRAP);
  assign empty_next = !park && (take ? take_index == write_last : empty);
  assign full_next = take ? park && take_index == (write_index ^ WRAP) : (park ? full || one_free : full);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_index <= '0;
      read_index <= '0;
      empty <= 1'b1;
      full <= 1'b0;
      started <= 1'b0;
      aligned <= 1'b0;
      held_valid <= 1'b0;
      pending_valid <= 1'b0;
    end else begin
      write_index <= write_next;
      read_index <= read_next;
      empty <= empty_next;
      full <= full_next;
      if (take) begin
        held_valid <= hold_high;
      end else if (discard) begin
        held_valid <= 1'b0;
      end
      started <= started_next;
      if (in_dec_valid) begin
        aligned <= take;
      end
      if (head_mark) begin
        pending_valid <= 1'b1;
      end else if (reach) begin
        pending_valid <= 1'b0;
      end
    end
  end

  npe_pipe_reg #(.WIDTH(PAIR_W)) u_pack_reg (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .enable  (park && !write_index[0]),
    .d       (park_pair),
    .q       (pack_pair)
  );

  npe_pipe_reg #(.WIDTH(INDEX_W + 4)) u_pending_reg (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .enable  (head_mark),
    .d       ({write_index, in_head_id}),
    .q       ({pending_index, pending_head})
  );

  assign switch_head = pending_head;

  // stream table
  logic [STREAMS-1:0] table_load;

  always_comb begin
    for (int stream = 0; stream < STREAMS; stream++) begin
      table_load[stream] = park && in_smp_first && in_smp_stream == 3'(stream);
    end
  end

  assign table_valid_next = (table_valid & ~table_passed) | table_load;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      table_valid <= '0;
    end else begin
      table_valid <= table_valid_next;
    end
  end

  // a new entry is the newest, and at or after a pending mark
  always_ff @(posedge clk) begin
    for (int stream = 0; stream < STREAMS; stream++) begin
      for (int other = stream + 1; other < STREAMS; other++) begin
        if (table_load[stream]) begin
          table_older[stream][other] <= 1'b0;
        end else if (table_load[other]) begin
          table_older[stream][other] <= 1'b1;
        end
      end
      if (table_load[stream]) begin
        pending_before[stream] <= 1'b1;
      end else if (head_mark) begin
        pending_before[stream] <= 1'b0;
      end
    end
  end

  for (genvar stream = 0; stream < STREAMS; stream++) begin : g_table
    npe_pipe_reg #(.WIDTH(INDEX_W + 2 * SAMPLE_W)) u_entry_reg (
      .clk     (clk),
      .rst_n   (rst_n),
      .scan_en (scan_en),
      .enable  (table_load[stream]),
      .d       ({write_index, in_smp_data}),
      .q       ({table_index[stream], table_samples[stream]})
    );
  end

  // pending writes and SRAM requests
  logic [1:0] buffer_pending;
  logic [1:0] read_request;
  logic [1:0] write_request;
  logic [1:0][ADDR_W-1:0] request_addr;

  for (genvar bank = 0; bank < 2; bank++) begin : g_bank
    assign buffer_pending[bank] = (buffer_valid[bank] && !ram_we[bank]) || buffer_load[bank];
    assign read_request[bank] = advance && source == SOURCE_SRAM && read_bank == 1'(bank);
    assign write_request[bank] = buffer_pending[bank] && !read_request[bank];

    always_comb begin
      if (read_request[bank]) begin
        request_addr[bank] = read_index[9:2];
      end else if (buffer_load[bank]) begin
        request_addr[bank] = write_index[9:2];
      end else begin
        request_addr[bank] = buffer_addr[bank];
      end
    end

    npe_pipe_reg #(.WIDTH(ADDR_W + 2 * PAIR_W)) u_buffer_reg (
      .clk     (clk),
      .rst_n   (rst_n),
      .scan_en (scan_en),
      .enable  (buffer_load[bank]),
      .d       ({write_index[9:2], park_pair, pack_pair}),
      .q       ({buffer_addr[bank], buffer_data[bank]})
    );

    assign ram_wdata[bank] = {{(HALF_W - PAIR_W){1'b0}}, buffer_data[bank][2*PAIR_W-1:PAIR_W],
                              {(HALF_W - PAIR_W){1'b0}}, buffer_data[bank][PAIR_W-1:0]};
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      buffer_valid <= '0;
      ram_ce <= '0;
      ram_we <= '0;
    end else begin
      buffer_valid <= buffer_pending;
      ram_ce <= read_request | write_request;
      ram_we <= write_request;
    end
  end

  always_ff @(posedge clk) begin
    ram_addr <= request_addr;
  end

  // access stage
  logic access_valid;
  logic [1:0] access_source;
  logic access_bank;
  logic access_select;
  logic access_hold;
  logic [1:0] access_bits;
  logic access_switch;
  logic [2*PAIR_W-1:0] access_word;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      access_valid <= 1'b0;
    end else begin
      access_valid <= take;
    end
  end

  always_ff @(posedge clk) begin
    access_source <= source;
    access_bank <= read_bank;
    access_select <= read_index[0] && !jump;
    access_hold <= hold_high;
    access_bits <= in_dec_bits;
    access_switch <= switching || reach;
  end

  npe_pipe_reg #(.WIDTH(2 * PAIR_W)) u_access_word_reg (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .enable  (take && source == SOURCE_FORWARD),
    .d       (forward_word),
    .q       (access_word)
  );

  // read-data stage
  logic data_valid;
  logic [1:0] data_source;
  logic data_bank;
  logic data_select;
  logic data_hold;
  logic [1:0] data_bits;
  logic data_switch;
  logic [2*PAIR_W-1:0] data_forward;
  logic [2*PAIR_W-1:0] data_word;
  logic [PAIR_W-1:0] held_pair;
  logic [PAIR_W-1:0] read_pair;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      data_valid <= 1'b0;
    end else begin
      data_valid <= access_valid;
    end
  end

  always_ff @(posedge clk) begin
    data_source <= access_source;
    data_bank <= access_bank;
    data_select <= access_select;
    data_hold <= access_hold;
    data_bits <= access_bits;
    data_switch <= access_switch;
  end

  npe_pipe_reg #(.WIDTH(2 * PAIR_W)) u_data_word_reg (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .enable  (access_valid && access_source == SOURCE_FORWARD),
    .d       (access_word),
    .q       (data_forward)
  );

  always_comb begin
    if (data_source == SOURCE_SRAM) begin
      data_word = {ram_rdata[data_bank][HALF_W+:PAIR_W], ram_rdata[data_bank][0+:PAIR_W]};
    end else begin
      data_word = data_forward;
    end
    if (data_source == SOURCE_HELD) begin
      read_pair = held_pair;
    end else if (data_select) begin
      read_pair = data_word[2*PAIR_W-1:PAIR_W];
    end else begin
      read_pair = data_word[PAIR_W-1:0];
    end
  end

  npe_pipe_reg #(.WIDTH(PAIR_W)) u_held_reg (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .enable  (data_valid && data_hold),
    .d       (data_word[2*PAIR_W-1:PAIR_W]),
    .q       (held_pair)
  );

  // pair stage
  logic pair_valid;
  logic [1:0] pair_bits;
  logic pair_switch;
  logic [PAIR_W-1:0] pair_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pair_valid <= 1'b0;
    end else begin
      pair_valid <= data_valid;
    end
  end

  npe_pipe_reg #(.WIDTH(PAIR_W + 3)) u_pair_reg (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .enable  (data_valid),
    .d       ({read_pair, data_bits, data_switch}),
    .q       ({pair_data, pair_bits, pair_switch})
  );

  npe_noise_window u_window (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .pair_valid    (pair_valid),
    .pair_first    (pair_data[2*SAMPLE_W]),
    .pair_samples  (pair_data[2*SAMPLE_W-1:0]),
    .pair_bits     (pair_bits),
    .pair_switch   (pair_switch),
    .active_enable (active_enable),
    .target0       (target0),
    .target1       (target1),
    .target2       (target2),
    .vec_valid     (vec_valid),
    .vec_pattern   (vec_pattern),
    .vec_noise     (vec_noise),
    .switch_drop   (switch_drop)
  );

  // drop and switch strobes
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      switch_start <= 1'b0;
      dec_drop <= 1'b0;
      smp_drop <= 1'b0;
    end else begin
      switch_start <= reach;
      dec_drop <= in_dec_valid && !take;
      smp_drop <= discard;
    end
  end

  // The checks wait for a functional reset: from a random start, or once scan shift has begun,
  // the state before it means nothing.
  bit checks_armed = 1'b0;

  always_ff @(posedge clk) begin
    if (scan_en) begin
      checks_armed <= 1'b0;
    end else if (!rst_n) begin
      checks_armed <= 1'b1;
    end
  end

  // A read may push a pending write back by one cycle, never twice, and a bank's next word never
  // finds its write still pending. Together these keep every bank at one request a cycle.
  assert property (@(posedge clk) disable iff (!rst_n || !checks_armed || scan_en) !(read_request[0] && buffer_valid[0] && !ram_we[0]));
  assert property (@(posedge clk) disable iff (!rst_n || !checks_armed || scan_en) !(read_request[1] && buffer_valid[1] && !ram_we[1]));
  assert property (@(posedge clk) disable iff (!rst_n || !checks_armed || scan_en) !(buffer_load[0] && buffer_valid[0] && !ram_we[0]));
  assert property (@(posedge clk) disable iff (!rst_n || !checks_armed || scan_en) !(buffer_load[1] && buffer_valid[1] && !ram_we[1]));

endmodule
