`timescale 1ns / 1ps

module packet_close_tb;

  import epe_model_pkg::*;

  typedef enum int {BY_SHAPE_WR, BY_DESC_WR, BY_START, BY_STOP, BY_SAMPLES} closing_t;

  // a marker word takes its samples from the channel's level at the edge, toggled from lane on
  typedef struct {
    int        tag;
    bit [15:0] data;
    int        lane;
  } word_t;

  typedef struct {
    longint edge_number;
    int     channel;
    bit     run;
    bit     shaped;
  } run_check_t;

  // roles of the four shape entries of a case, and the entry each descriptor 0 to 3 points at
  localparam int COMPLETE = 0;
  localparam int PARTIAL = 1;
  localparam int CLOSING = 2;
  localparam int SPARE = 3;
  localparam int POINTED [4] = '{PARTIAL, SPARE, COMPLETE, CLOSING};

  localparam int RESET_CYCLES = 16;
  localparam int MAX_CYCLES = 8000;
  localparam int MAX_MESSAGES = 10;
  localparam real PERIOD = 7.142;

  bit           clk;
  logic         rst_n;
  logic [63:0]  mk_data;
  logic [7:0]   mk_tag;
  logic [767:0] sbus_in;
  logic         scan_en;
  logic [19:0]  scan_in;
  wire  [767:0] sbus_out;
  wire  [511:0] sh_data;
  wire  [3:0]   sh_run;
  wire  [3:0]   sh_err;
  wire  [19:0]  scan_out;

  epe_top dut (
    .clk      (clk),
    .rst_n    (rst_n),
    .mk_data  (mk_data),
    .mk_tag   (mk_tag),
    .sbus_in  (sbus_in),
    .sbus_out (sbus_out),
    .sh_data  (sh_data),
    .sh_run   (sh_run),
    .sh_err   (sh_err),
    .scan_en  (scan_en),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

  epe_model model;
  int seed;
  int failures;
  int cases;
  longint cycle;
  longint checked_cycles;

  // words of the coming edges
  word_t queue [CHANNELS][$];
  bit    put [CHANNELS];
  word_t put_word [CHANNELS];

  // the interface's account of the current case
  longint     case_from;
  longint     error_edge [CHANNELS];
  run_check_t run_checks [$];
  bit [CHANNELS-1:0] decoder_due;

  // tables of each channel, and what the case must leave in them
  int        address [CHANNELS][4];
  bit [63:0] old_entry [CHANNELS][4];
  bit [15:0] old_descriptor [CHANNELS][4];
  bit [63:0] expected_entry [4];
  bit [15:0] expected_descriptor [4];

  initial begin
    clk = 1'b0;
    forever #(PERIOD / 2.0) clk = !clk;
  end

  function automatic void fail(int channel, string message);
    failures++;
    if (failures <= MAX_MESSAGES)
      $display("MISMATCH cycle %0d channel %0d: %s", cycle, channel, message);
  endfunction

  function automatic string edge_name(longint number);
    return number == NEVER ? "none" : $sformatf("%0d", number);
  endfunction

  function automatic bit flagged(longint edge_number);
    return edge_number != NEVER && cycle >= edge_number + ERROR_DELAY;
  endfunction

  // one word on every stream
  task automatic drive();
    bit [63:0] data;
    bit [7:0] tag;

    for (int c = 0; c < CHANNELS; c++) begin
      word_t word;
      if (rst_n === 1'b1 && put[c]) begin
        word = put_word[c];
      end else if (rst_n === 1'b1 && queue[c].size() > 0) begin
        word = queue[c].pop_front();
      end else begin
        word.tag = TAG_SAMPLES;
        word.data = model.kind[c] == IDLE ? 16'($urandom()) : {LANES{model.channel[c].level}};
        word.lane = -1;
      end
      if (word.lane >= 0)
        for (int l = 0; l < LANES; l++)
          word.data[l] = model.channel[c].level ^ (l >= word.lane);
      put[c] = 1'b0;
      data[16*c +: 16] = word.data;
      tag[2*c +: 2] = 2'(word.tag);
    end

    mk_data = data;
    mk_tag = tag;
    decoder_due = '0;
    for (int c = 0; c < CHANNELS; c++)
      decoder_due[c] = model.packet_error[c];
    model.step(rst_n === 1'b1, data, tag);
  endtask

  // outputs after each rising edge
  task automatic check();
    bit judged;
    bit [511:0] data;
    bit [3:0] run;
    bit [3:0] error;

    model.expected(judged, data, run, error);
    if (judged)
      checked_cycles++;
    for (int c = 0; c < CHANNELS; c++) begin
      if (judged) begin
        if (sh_run[c] !== run[c])
          fail(c, $sformatf("sh_run %b where the model gives %b", sh_run[c], run[c]));
        for (int l = 0; l < LANES; l++)
          if (sh_data[128*c + 8*l +: 8] !== data[128*c + 8*l +: 8]) begin
            fail(c, $sformatf("lane %0d of sh_data %0d where the model gives %0d (word of edge %0d)",
                              l, sh_data[128*c + 8*l +: 8], data[128*c + 8*l +: 8], cycle - (LATENCY - 1)));
            break;
          end
        if (sh_err[c] !== error[c])
          fail(c, $sformatf("sh_err %b where the model gives %b", sh_err[c], error[c]));
      end

      // error bit as the interface gives it, two edges after the offending word
      if (cycle >= case_from && sh_err[c] !== flagged(error_edge[c]))
        fail(c, $sformatf("sh_err %b where the interface gives %b (offending word at edge %s)",
                          sh_err[c], flagged(error_edge[c]), edge_name(error_edge[c])));

      // the decoder's own error, which a sticky sh_err can hide
      if (cycle >= 2 && dut.packet_err[c] !== decoder_due[c])
        fail(c, $sformatf("decoder error %b for the word of edge %0d where the model gives %b",
                          dut.packet_err[c], cycle - 1, decoder_due[c]));
    end

    foreach (run_checks[i])
      if (run_checks[i].edge_number + LATENCY - 1 == cycle) begin
        int c;
        bit flat;
        c = run_checks[i].channel;
        if (sh_run[c] !== run_checks[i].run)
          fail(c, $sformatf("sh_run %b for the word of edge %0d where the interface gives %b",
                            sh_run[c], run_checks[i].edge_number, run_checks[i].run));
        flat = 1'b1;
        for (int l = 1; l < LANES; l++)
          if (sh_data[128*c + 8*l +: 8] !== sh_data[128*c +: 8])
            flat = 1'b0;
        if (run_checks[i].shaped && flat)
          fail(c, $sformatf("the sample word of edge %0d came out flat, not shaped", run_checks[i].edge_number));
      end
    while (run_checks.size() > 0 && run_checks[0].edge_number + LATENCY - 1 <= cycle)
      void'(run_checks.pop_front());
  endtask

  // the per-cycle work runs in one process
  bit begun = 1'b0;
  longint requested = 0;
  longint completed = 0;

  initial begin
    wait (begun);
    forever begin
      wait (requested > completed);
      drive();
      @(posedge clk);
      @(negedge clk);
      check();
      completed++;
    end
  end

  always @(posedge clk) begin
    cycle++;
    if (cycle > MAX_CYCLES) begin
      $display("PACKET CLOSE FAIL: watchdog at cycle %0d after %0d failed checks", cycle, failures);
      $finish;
    end
  end

  task automatic tick();
    requested++;
    wait (completed == requested);
  endtask

  task automatic ticks(int count);
    repeat (count)
      tick();
  endtask

  // words
  function automatic word_t make_word(int tag, bit [15:0] data);
    word_t word;
    word.tag = tag;
    word.data = data;
    word.lane = -1;
    return word;
  endfunction

  function automatic word_t header(int opcode, int argument);
    bit [15:0] data;
    data = 16'($urandom());
    data[15:12] = 4'(opcode);
    case (opcode)
      OP_DESC_WR: data[8:0] = 9'(argument);
      OP_SHAPE_WR: data[7:0] = 8'(argument);
      OP_START, OP_STOP: data[3:0] = 4'(argument);
      default: ;
    endcase
    return make_word(TAG_HEADER, data);
  endfunction

  function automatic void put_on(int stream, word_t word);
    put[stream] = 1'b1;
    put_word[stream] = word;
  endfunction

  function automatic void put_edge(int stream, int lane);
    word_t word;
    word = make_word(TAG_SAMPLES, '0);
    word.lane = lane;
    put_on(stream, word);
  endfunction

  task automatic send(int stream, word_t words [$]);
    foreach (words[i]) begin
      put_on(stream, words[i]);
      tick();
    end
  endtask

  function automatic void add_entry(ref word_t words [$], bit [63:0] entry);
    for (int g = 0; g < GROUP; g++)
      words.push_back(make_word(TAG_PAYLOAD, entry[16*g +: 16]));
  endfunction

  function automatic void expect_run(int channel, longint edge_number, bit run, bit shaped);
    run_check_t entry;
    entry.edge_number = edge_number;
    entry.channel = channel;
    entry.run = run;
    entry.shaped = shaped;
    run_checks.push_back(entry);
  endfunction

  // table contents
  function automatic bit [63:0] ramp(bit [63:0] unlike);
    int taps [$];
    bit [63:0] entry;
    do begin
      taps.delete();
      for (int i = 0; i < TAPS - 1; i++)
        taps.push_back($urandom_range(254));
      taps.sort();
      taps.push_back(255);
      for (int i = 0; i < TAPS; i++)
        entry[8*i +: 8] = 8'(taps[i]);
    end while (entry == unlike);
    return entry;
  endfunction

  // delays up to 3 and edge lanes up to 4 keep every window start inside the word
  function automatic bit [15:0] pointer(int entry_address);
    bit [15:0] value;
    value = 16'($urandom());
    value[4:0] = 5'(entry_address % 32);
    value[7:5] = 3'($urandom_range(3));
    value[10:8] = 3'(entry_address / 32);
    return value;
  endfunction

  function automatic int pointed_address(bit [15:0] value);
    return int'(value[10:8]) * 32 + int'(value[4:0]);
  endfunction

  // fresh entries at random addresses, the first two neighbours, and descriptors 0 to 3 on them
  function automatic void queue_tables(int c);
    word_t words [$];
    address[c][COMPLETE] = $urandom_range(SHAPES - 1);
    address[c][PARTIAL] = (address[c][COMPLETE] + 1) % SHAPES;
    for (int r = CLOSING; r <= SPARE; r++) begin
      bit known;
      do begin
        address[c][r] = $urandom_range(SHAPES - 1);
        known = 1'b0;
        for (int k = 0; k < r; k++)
          if (address[c][k] == address[c][r])
            known = 1'b1;
      end while (known);
    end
    for (int r = 0; r < 4; r++)
      old_entry[c][r] = ramp('1);
    for (int n = 0; n < 4; n++)
      old_descriptor[c][n] = pointer(address[c][POINTED[n]]);

    words.push_back(header(OP_SHAPE_WR, address[c][COMPLETE]));
    add_entry(words, old_entry[c][COMPLETE]);
    add_entry(words, old_entry[c][PARTIAL]);
    for (int r = CLOSING; r <= SPARE; r++) begin
      words.push_back(header(OP_SHAPE_WR, address[c][r]));
      add_entry(words, old_entry[c][r]);
    end
    words.push_back(header(OP_DESC_WR, 0));
    for (int n = 0; n < 4; n++)
      words.push_back(make_word(TAG_PAYLOAD, old_descriptor[c][n]));
    words.push_back(make_word(TAG_SAMPLES, 16'($urandom())));
    foreach (words[i])
      queue[c].push_back(words[i]);
  endfunction

  task automatic drain();
    int busy;
    do begin
      busy = 0;
      for (int c = 0; c < CHANNELS; c++)
        busy += queue[c].size();
      if (busy > 0)
        tick();
    end while (busy > 0);
  endtask

  // each case starts from its own reset, with its channel's tables freshly loaded
  task automatic begin_case(int c);
    case_from = NEVER;
    rst_n = 1'b0;
    ticks(RESET_CYCLES);
    rst_n = 1'b1;
    case_from = model.edges + 1;
    for (int x = 0; x < CHANNELS; x++)
      error_edge[x] = NEVER;
    cases++;

    queue_tables(c);
    drain();
    for (int r = 0; r < 4; r++)
      expected_entry[r] = old_entry[c][r];
    for (int n = 0; n < 4; n++)
      expected_descriptor[n] = old_descriptor[c][n];
    model.channel[c].clear_reads();
  endtask

  // edges, each followed by a word at the held level, then STOP
  task automatic run_edges(int c, int count);
    repeat (count) begin
      put_edge(c, $urandom_range(4));
      tick();
      tick();
    end
    put_on(c, header(OP_STOP, 1 << c));
    tick();
    ticks(LATENCY + 2);
  endtask

  task automatic start_and_run(int c);
    put_on(c, header(OP_START, 1 << c));
    tick();
    run_edges(c, 4);
  endtask

  // the tables that the run read, against the interface, and the model's errors against the bench's
  task automatic end_case(int c);
    for (int r = 0; r < 4; r++)
      if (model.channel[c].shape[address[c][r]] !== expected_entry[r])
        fail(c, $sformatf("model holds shape entry %0d as %h where the interface gives %h",
                          address[c][r], model.channel[c].shape[address[c][r]], expected_entry[r]));
    for (int n = 0; n < 4; n++) begin
      if (model.channel[c].descriptor[n] !== expected_descriptor[n])
        fail(c, $sformatf("model holds descriptor %0d as %h where the interface gives %h",
                          n, model.channel[c].descriptor[n], expected_descriptor[n]));
      if (model.channel[c].descriptor_reads[n] == 0)
        fail(c, $sformatf("bench: the run did not read descriptor %0d", n));
      if (model.channel[c].shape_reads[pointed_address(expected_descriptor[n])] == 0)
        fail(c, $sformatf("bench: the run did not read shape entry %0d", pointed_address(expected_descriptor[n])));
    end
    if (model.channel[c].unloaded_reads != 0)
      fail(c, "bench: the run read table entries that were never loaded");
    for (int x = 0; x < CHANNELS; x++) begin
      if (model.packet_error_edge[x] != error_edge[x])
        fail(x, $sformatf("model flags the word of edge %s where the interface gives %s",
                          edge_name(model.packet_error_edge[x]), edge_name(error_edge[x])));
      if (model.rule_error_edge[x] != NEVER)
        fail(x, "bench: a marker-rule error in a packet case");
    end
  endtask

  // a shape packet of complete groups and partial words, closed by a word that acts on its own
  task automatic closing_case(closing_t closing, int c, int groups, int partial);
    int other;
    int stopped;
    bit self_stop;
    bit on_run_word;
    word_t words [$];
    bit [63:0] entry;
    bit [15:0] value;
    longint edge_number;

    other = (c + 1) % CHANNELS;
    stopped = (c + 2) % CHANNELS;
    self_stop = closing == BY_STOP && partial % 2 == 1;
    on_run_word = closing == BY_SAMPLES || self_stop;
    begin_case(c);

    // a STOP from this stream for a channel that runs
    if (closing == BY_STOP && !self_stop) begin
      put_on(stopped, header(OP_START, 1 << stopped));
      ticks(3);
    end

    words.push_back(header(OP_SHAPE_WR, address[c][groups > 0 ? COMPLETE : PARTIAL]));
    if (groups > 0) begin
      expected_entry[COMPLETE] = ramp(old_entry[c][COMPLETE]);
      add_entry(words, expected_entry[COMPLETE]);
    end
    for (int j = 0; j < partial; j++) begin
      do
        value = 16'($urandom());
      while (value == old_entry[c][PARTIAL][16*j +: 16]);
      words.push_back(make_word(TAG_PAYLOAD, value));
    end

    // where the closing word must be a run word, another stream starts the channel with the last word
    foreach (words[i]) begin
      put_on(c, words[i]);
      if (on_run_word && i == words.size() - 1)
        put_on(other, header(OP_START, 1 << c));
      tick();
    end

    case (closing)
      BY_SHAPE_WR: put_on(c, header(OP_SHAPE_WR, address[c][CLOSING]));
      BY_DESC_WR: put_on(c, header(OP_DESC_WR, 1));
      BY_START: put_on(c, header(OP_START, 1 << c));
      BY_STOP: put_on(c, header(OP_STOP, 1 << (self_stop ? c : stopped)));
      BY_SAMPLES: put_edge(c, $urandom_range(4));
    endcase
    tick();
    edge_number = model.edges;
    if (partial > 0)
      error_edge[c] = edge_number;
    $display("case %0d: channel %0d, shape packet of %0d complete groups and %0d more words, closed by %s%s at edge %0d, error %s",
             cases, c, groups, partial, closing.name(), closing == BY_STOP ? (self_stop ? " of itself" :
             $sformatf(" of channel %0d", stopped)) : "", edge_number, partial > 0 ? "due" : "not due");

    // the closing word acts as it would without the packet
    case (closing)
      BY_SHAPE_WR: begin
        expected_entry[CLOSING] = ramp(old_entry[c][CLOSING]);
        words.delete();
        add_entry(words, expected_entry[CLOSING]);
        words.push_back(make_word(TAG_SAMPLES, 16'($urandom())));
        send(c, words);
        start_and_run(c);
      end
      BY_DESC_WR: begin
        do
          expected_descriptor[1] = pointer(address[c][CLOSING]);
        while (expected_descriptor[1] == old_descriptor[c][1]);
        words.delete();
        words.push_back(make_word(TAG_PAYLOAD, expected_descriptor[1]));
        words.push_back(make_word(TAG_SAMPLES, 16'($urandom())));
        send(c, words);
        start_and_run(c);
      end
      BY_START: begin
        expect_run(c, edge_number, 1'b0, 1'b0);
        expect_run(c, edge_number + 1, 1'b1, 1'b0);
        run_edges(c, 4);
      end
      BY_STOP: begin
        if (self_stop)
          expect_run(c, edge_number - 1, 1'b0, 1'b0);
        expect_run(self_stop ? c : stopped, edge_number, 1'b1, 1'b0);
        expect_run(self_stop ? c : stopped, edge_number + 1, 1'b1, 1'b0);
        expect_run(self_stop ? c : stopped, edge_number + 2, 1'b0, 1'b0);
        ticks(3);
        start_and_run(c);
      end
      BY_SAMPLES: begin
        expect_run(c, edge_number - 1, 1'b0, 1'b0);
        expect_run(c, edge_number, 1'b1, 1'b1);
        run_edges(c, 3);
      end
    endcase
    end_case(c);
  endtask

  // a payload word right after a reserved tag or opcode that closed a packet
  task automatic reserved_case(bit opcode, int state, int c);
    word_t words [$];
    word_t reserved;
    int payloads;
    bit [15:0] value;

    begin_case(c);

    // a descriptor packet after one word, or a shape packet after three words or one group
    case (state)
      0: begin
        expected_descriptor[1] = pointer(address[c][CLOSING]);
        words.push_back(header(OP_DESC_WR, 1));
        words.push_back(make_word(TAG_PAYLOAD, expected_descriptor[1]));
        payloads = 1;
      end
      1: begin
        words.push_back(header(OP_SHAPE_WR, address[c][PARTIAL]));
        for (int j = 0; j < GROUP - 1; j++)
          words.push_back(make_word(TAG_PAYLOAD, ~old_entry[c][PARTIAL][16*j +: 16]));
        payloads = 1;
      end
      default: begin
        expected_entry[COMPLETE] = ramp(old_entry[c][COMPLETE]);
        words.push_back(header(OP_SHAPE_WR, address[c][COMPLETE]));
        add_entry(words, expected_entry[COMPLETE]);
        payloads = GROUP;
      end
    endcase
    send(c, words);

    if (opcode) begin
      int code;
      code = $urandom_range(11);
      reserved = header(code == 0 ? 0 : code + 4, 0);
    end else begin
      reserved = make_word(TAG_RESERVED, 16'($urandom()));
    end
    put_on(c, reserved);
    tick();
    error_edge[c] = model.edges;
    $display("case %0d: channel %0d, %s after %s at edge %0d, then payload words: %0d",
             cases, c, opcode ? $sformatf("opcode %0d", reserved.data[15:12]) : "reserved tag",
             state == 0 ? "a descriptor packet of one word" : state == 1 ? "three words of a shape group" :
             "a complete shape group", model.edges, payloads);

    // payload that would land in the tables if the packet were still open
    for (int j = 0; j < payloads; j++) begin
      case (state)
        0: value = pointer(address[c][SPARE]);
        1: value = ~old_entry[c][PARTIAL][16*(GROUP - 1) +: 16];
        default: value = ~old_entry[c][PARTIAL][16*j +: 16];
      endcase
      put_on(c, make_word(TAG_PAYLOAD, value));
      tick();
      if (!model.packet_error[c])
        fail(c, $sformatf("model does not flag the payload word of edge %0d, sent with no packet open",
                          model.edges));
    end
    put_on(c, make_word(TAG_SAMPLES, 16'($urandom())));
    tick();
    start_and_run(c);
    end_case(c);
  endtask

  initial begin
    rst_n = 1'b0;
    mk_data = '0;
    mk_tag = '0;
    sbus_in = '0;
    scan_en = 1'b0;
    scan_in = '0;
    cycle = 0;
    failures = 0;
    cases = 0;
    checked_cycles = 0;
    case_from = NEVER;
    decoder_due = '0;
    for (int c = 0; c < CHANNELS; c++) begin
      put[c] = 1'b0;
      error_edge[c] = NEVER;
    end
    model = new();
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    void'($urandom(seed));
    #(PERIOD / 4.0);
    begun = 1'b1;

    // every channel's tables loaded once, so that no read finds them empty
    ticks(RESET_CYCLES);
    rst_n = 1'b1;
    for (int c = 0; c < CHANNELS; c++)
      queue_tables(c);
    drain();

    // every closing word after 0 to 3 words of a group, then after a complete group and a partial one
    for (int closing = BY_SHAPE_WR; closing <= BY_SAMPLES; closing++)
      for (int partial = 0; partial < GROUP; partial++)
        closing_case(closing_t'(closing), (closing + partial) % CHANNELS, 0, partial);
    for (int closing = BY_SHAPE_WR; closing <= BY_SAMPLES; closing++)
      closing_case(closing_t'(closing), (closing + 3) % CHANNELS, 1, 1 + (closing + 1) % 3);

    // reserved tag and reserved opcode in three packet states
    for (int state = 0; state < 3; state++) begin
      reserved_case(1'b0, state, state);
      reserved_case(1'b1, state, (state + 2) % CHANNELS);
    end

    $display("%0d cases, %0d cycles checked against the model", cases, checked_cycles);
    if (failures > 0 || checked_cycles == 0)
      $display("PACKET CLOSE FAIL: %0d failed checks", failures);
    else
      $display("PACKET CLOSE PASS");
    $finish;
  end

  // watchdog on simulated time, in case the clock stops
  initial begin
    #(1.2 * MAX_CYCLES * PERIOD);
    $display("PACKET CLOSE FAIL: watchdog at cycle %0d after %0d failed checks", cycle, failures);
    $finish;
  end

endmodule
