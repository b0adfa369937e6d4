`timescale 1ns / 1ps

package epe_tb_pkg;

  class marker_source;
    bit level;
    int since;
    int length;
    int shortest;
    int longest;
    int long_percent;

    function new();
      level = 1'b0;
      since = 1000;
      shortest = 8;
      longest = 24;
      long_percent = 0;
      length = 8;
    endfunction

    function void pick();
      if (long_percent > 0 && $urandom_range(99) < long_percent)
        length = longest + $urandom_range(64);
      else
        length = $urandom_range(longest, shortest);
    endfunction

    function void limit(int low, int high, int percent);
      shortest = low;
      longest = high;
      long_percent = percent;
      if (length < shortest)
        length = shortest;
    endfunction

    function void resync();
      level = 1'b0;
      since = 1000;
      pick();
    endfunction

    function void hold();
      if (since < 1000)
        since += 16;
    endfunction

    function bit [15:0] next();
      bit [15:0] word;
      for (int l = 0; l < 16; l++) begin
        if (since >= length) begin
          level = !level;
          since = 0;
          pick();
        end
        word[l] = level;
        if (since < 1000)
          since++;
      end
      return word;
    endfunction

    function void observe(bit [15:0] word);
      for (int l = 0; l < 16; l++) begin
        if (word[l] != level) begin
          level = word[l];
          since = 0;
          pick();
        end
        if (since < 1000)
          since++;
      end
    endfunction

    // toggles of the current level at the given lanes
    function bit [15:0] toggled(int lanes [$]);
      bit [15:0] word;
      bit value;
      value = level;
      for (int l = 0; l < 16; l++) begin
        foreach (lanes[i])
          if (lanes[i] == l)
            value = !value;
        word[l] = value;
      end
      return word;
    endfunction
  endclass

endpackage

module epe_tb;

  import epe_model_pkg::*;
  import epe_tb_pkg::*;

  typedef struct packed {
    bit [1:0]  tag;
    bit [15:0] data;
  } word_t;

  typedef struct {
    longint edge_number;
    int     channel;
    int     value;
  } flat_check_t;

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

  localparam int MAX_CYCLES = 12000;
  localparam int MAX_MESSAGES = 12;

  real period_ns;
  string test;
  int seed;
  longint trace_from;
  longint trace_to;

  epe_model model;
  marker_source source [CHANNELS];
  word_t queue [CHANNELS][$];
  bit put [CHANNELS];
  word_t put_word [CHANNELS];

  longint cycle;
  bit [767:0] bus_history [4];
  int failures;
  longint checked_cycles;
  longint checked_samples;

  // table plans, loaded through packets
  bit [15:0] descriptor_plan [CHANNELS][DESCRIPTORS];
  bit [63:0] shape_plan [CHANNELS][SHAPES];
  bit        shape_planned [CHANNELS][SHAPES];
  int        phases [$];

  // workload figures
  longint first_edge [CHANNELS];
  longint rise_cycle [CHANNELS];
  bit     watch_latency;
  longint window_from;
  longint window_to;
  longint window_cycles;
  longint matched [CHANNELS];

  // independent checks
  flat_check_t flat_checks [$];
  int     capture_channel;
  longint capture_from;
  longint capture_to;
  int     capture [$];
  longint bus_mark_edge;
  bit [767:0] bus_mark_value;
  bit     bus_mark_seen;
  bit     mark_bus;

  // what the shaped words held
  int previous_kept [CHANNELS];
  int two_then_one;
  int limited;
  int three_transitions;
  int four_transitions;
  int both_requests;

  // the word at which each channel must first break the marker rule
  longint short_edge [CHANNELS];

  // clock
  initial begin
    clk = 1'b0;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 7.142;
    forever #(period_ns / 2.0) clk = !clk;
  end

  function automatic void fail(string message);
    failures++;
    if (failures <= MAX_MESSAGES)
      $display("ERROR cycle %0d: %s", cycle, message);
    if (failures == MAX_MESSAGES) begin
      $display("BENCH FAIL %s: stopped after %0d errors", test, failures);
      $finish;
    end
  endfunction

  function automatic bit [15:0] random_bits();
    return 16'($urandom());
  endfunction

  function automatic bit [767:0] random_bus();
    bit [767:0] value;
    for (int i = 0; i < 24; i++)
      value[32*i +: 32] = $urandom();
    return value;
  endfunction

  function automatic bit [15:0] header_word(int opcode, int argument);
    bit [15:0] word;
    word = random_bits();
    word[15:12] = 4'(opcode);
    case (opcode)
      OP_DESC_WR:
        word[8:0] = 9'(argument);
      OP_SHAPE_WR:
        word[7:0] = 8'(argument);
      OP_START, OP_STOP:
        word[3:0] = 4'(argument);
      default: ;
    endcase
    return word;
  endfunction

  // output checks, after each rising edge
  task automatic check();
    bit judged;
    bit [511:0] data;
    bit [3:0] run;
    bit [3:0] error;

    model.expected(judged, data, run, error);
    if (cycle >= trace_from && cycle <= trace_to)
      $display("trace cycle %0d rst_n %0d judged %0d sh_run %b/%b sh_err %b/%b sh_data[0] %h/%h",
               cycle, !model.low_at(cycle), judged, sh_run, run, sh_err, error, sh_data[127:0], data[127:0]);
    if (model.first_low_edge <= cycle - 2 && $isunknown({sh_data, sh_run, sh_err, sbus_out}))
      fail("an output is unknown after reset");

    if (judged) begin
      checked_cycles++;
      for (int c = 0; c < CHANNELS; c++) begin
        bit lanes_match;
        lanes_match = 1'b1;
        if (sh_run[c] !== run[c])
          fail($sformatf("channel %0d sh_run expected %0d got %0d", c, run[c], sh_run[c]));
        for (int l = 0; l < LANES; l++) begin
          if (sh_data[128*c + 8*l +: 8] !== data[128*c + 8*l +: 8]) begin
            if (lanes_match)
              fail($sformatf("channel %0d lane %0d sh_data expected %0d got %0d (word of edge %0d, run %0d)",
                             c, l, data[128*c + 8*l +: 8], sh_data[128*c + 8*l +: 8], cycle - 9, run[c]));
            lanes_match = 1'b0;
          end
        end
        if (sh_err[c] !== error[c])
          fail($sformatf("channel %0d sh_err expected %0d got %0d", c, error[c], sh_err[c]));
        if (lanes_match && run[c] === 1'b1 && sh_run[c] === 1'b1) begin
          checked_samples += LANES;
          if (cycle >= window_from && cycle <= window_to)
            matched[c] += LANES;
        end
      end
      if (cycle >= window_from && cycle <= window_to)
        window_cycles++;
    end

    if (cycle >= 2 && sbus_out !== bus_history[(cycle - 1) % 4])
      fail("sbus_out differs from sbus_in of two clocks earlier");
    if (cycle == bus_mark_edge + 1) begin
      bus_mark_seen = 1'b1;
      if (sbus_out !== bus_mark_value)
        fail($sformatf("sbus word of the first edge after reset is missing two clocks later (edge %0d)", bus_mark_edge));
    end

    for (int c = 0; c < CHANNELS; c++)
      if (watch_latency && rise_cycle[c] < 0 && first_edge[c] > 0 && sh_run[c] === 1'b1)
        rise_cycle[c] = cycle;

    foreach (flat_checks[i]) begin
      if (flat_checks[i].edge_number + LATENCY - 1 == cycle) begin
        int c;
        c = flat_checks[i].channel;
        for (int l = 0; l < LANES; l++)
          if (sh_data[128*c + 8*l +: 8] !== 8'(flat_checks[i].value)) begin
            fail($sformatf("channel %0d lane %0d is %0d where the settled level %0d was due",
                           c, l, sh_data[128*c + 8*l +: 8], flat_checks[i].value));
            break;
          end
      end
    end
    while (flat_checks.size() > 0 && flat_checks[0].edge_number + LATENCY - 1 <= cycle)
      void'(flat_checks.pop_front());

    if (capture_channel >= 0 && cycle >= capture_from && cycle <= capture_to)
      for (int l = 0; l < LANES; l++)
        capture.push_back(int'(sh_data[128*capture_channel + 8*l +: 8]));
  endtask

  // one word on every stream
  task automatic prepare();
    bit [63:0] data;
    bit [7:0] tag;

    for (int c = 0; c < CHANNELS; c++) begin
      word_t word;
      kind_t kind;
      kind = model.kind[c];
      if (rst_n !== 1'b1) begin
        word.tag = 2'($urandom());
        word.data = random_bits();
        source[c].resync();
      end else if (put[c] || queue[c].size() > 0) begin
        if (put[c])
          word = put_word[c];
        else
          word = queue[c].pop_front();
        if (word.tag == 2'(TAG_SAMPLES) && (kind == FIRST || kind == RUNNING))
          source[c].observe(word.data);
        else
          source[c].hold();
      end else if (kind == FIRST || kind == RUNNING) begin
        word.tag = 2'(TAG_SAMPLES);
        word.data = source[c].next();
      end else begin
        word.tag = 2'(TAG_SAMPLES);
        word.data = random_bits();
        source[c].hold();
      end
      put[c] = 1'b0;
      data[16*c +: 16] = word.data;
      tag[2*c +: 2] = word.tag;
    end

    mk_data = data;
    mk_tag = tag;
    sbus_in = random_bus();
    scan_in = 20'($urandom());
    model.step(rst_n === 1'b1, data, tag);
    if (mark_bus) begin
      mark_bus = 1'b0;
      bus_mark_edge = model.edges;
      bus_mark_value = sbus_in;
    end
    if ((model.start_mask & model.stop_mask) != 0)
      both_requests++;
    for (int c = 0; c < CHANNELS; c++) begin
      if (rst_n === 1'b1 && model.word_kind[c] != IDLE) begin
        if (previous_kept[c] == 2 && model.channel[c].kept == 1)
          two_then_one++;
        if (model.channel[c].kept == 2 && model.channel[c].placement[1] == LAST_PLACEMENT)
          limited++;
        if (model.channel[c].transitions == 3)
          three_transitions++;
        if (model.channel[c].transitions == 4)
          four_transitions++;
        previous_kept[c] = model.channel[c].kept;
      end else begin
        previous_kept[c] = 0;
      end
      if (model.word_kind[c] == FIRST && rst_n === 1'b1 && first_edge[c] == 0 && watch_latency)
        first_edge[c] = model.edges;
      if (rst_n === 1'b1 && source[c].level != model.channel[c].level)
        fail($sformatf("bench: marker source of channel %0d out of step", c));
    end

  endtask

  // the per-cycle work runs in one process, so it is compiled once and not at every call
  bit begun = 1'b0;
  longint requested = 0;
  longint completed = 0;

  // each process draws from its own generator, so the worker and each test seed their own
  initial begin
    wait (begun);
    void'($urandom(seed + 1000));
    forever begin
      wait (requested > completed);
      prepare();
      @(posedge clk);
      @(negedge clk);
      check();
      completed++;
    end
  end

  always @(posedge clk) begin
    cycle++;
    bus_history[cycle % 4] = sbus_in;
    if (cycle != model.edges)
      fail("bench: edge count out of step");
    if (cycle > MAX_CYCLES) begin
      $display("ERROR watchdog: cycle limit of %0d reached", MAX_CYCLES);
      $display("BENCH FAIL %s: watchdog", test);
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

  function automatic void put_header(int stream, int opcode, int argument);
    put[stream] = 1'b1;
    put_word[stream].tag = 2'(TAG_HEADER);
    put_word[stream].data = header_word(opcode, argument);
  endfunction

  function automatic void put_tagged(int stream, int tag, bit [15:0] data);
    put[stream] = 1'b1;
    put_word[stream].tag = 2'(tag);
    put_word[stream].data = data;
  endfunction

  function automatic void put_marker(int stream, int lanes [$]);
    put_tagged(stream, TAG_SAMPLES, source[stream].toggled(lanes));
  endfunction

  function automatic void queue_word(int stream, int tag, bit [15:0] data);
    word_t word;
    word.tag = 2'(tag);
    word.data = data;
    queue[stream].push_back(word);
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

  task automatic reset_for(int count);
    rst_n = 1'b0;
    ticks(count);
    rst_n = 1'b1;
  endtask

  task automatic finish();
    ticks(2 * LATENCY);
    for (int c = 0; c < CHANNELS; c++)
      if (model.channel[c].unloaded_reads > 0)
        fail($sformatf("bench: channel %0d read %0d table entries that were never loaded",
                       c, model.channel[c].unloaded_reads));
    $display("FIGURE cycles %0d", cycle);
    $display("checked %0d cycles and %0d run samples", checked_cycles, checked_samples);
    if (failures > 0 || checked_cycles == 0)
      $display("BENCH FAIL %s: %0d errors", test, failures);
    else
      $display("BENCH PASS");
    $finish;
  endtask

  // table plans
  function automatic bit [63:0] ramp_entry();
    int taps [$];
    bit [63:0] entry;
    for (int i = 0; i < TAPS - 1; i++)
      taps.push_back($urandom_range(254));
    taps.sort();
    taps.push_back(255);
    for (int i = 0; i < TAPS; i++)
      entry[8*i +: 8] = 8'(taps[i]);
    return entry;
  endfunction

  function automatic bit [63:0] random_entry();
    return {$urandom(), $urandom()};
  endfunction

  function automatic bit [15:0] phase_descriptor(int delay, int frac);
    bit [15:0] value;
    value = random_bits();
    value[4:0] = 5'(frac);
    value[7:5] = 3'(delay);
    return value;
  endfunction

  // descriptors take only the phases of the plan, and every slew of those phases is loaded
  // placement adds only the phases of earlier edges and 31, so no read leaves the loaded entries
  function automatic void plan_phases(int extra);
    phases.delete();
    phases.push_back(0);
    phases.push_back(31);
    while (phases.size() < 2 + extra) begin
      int phase;
      bit known;
      phase = $urandom_range(30, 1);
      known = 1'b0;
      foreach (phases[i])
        if (phases[i] == phase)
          known = 1'b1;
      if (!known)
        phases.push_back(phase);
    end
    for (int c = 0; c < CHANNELS; c++) begin
      for (int i = 0; i < DESCRIPTORS; i++)
        descriptor_plan[c][i] = phase_descriptor($urandom_range(7), phases[$urandom_range(phases.size() - 1)]);
      for (int a = 0; a < SHAPES; a++) begin
        shape_planned[c][a] = 1'b0;
        shape_plan[c][a] = '0;
      end
      foreach (phases[i])
        for (int slew = 0; slew < 8; slew++) begin
          int a;
          a = slew * 32 + phases[i];
          shape_planned[c][a] = 1'b1;
          shape_plan[c][a] = phases[i] == 31 || $urandom_range(1) == 1 ? ramp_entry() : random_entry();
        end
    end
  endfunction

  function automatic void plan_everything(bit ramps);
    for (int c = 0; c < CHANNELS; c++) begin
      for (int i = 0; i < DESCRIPTORS; i++)
        descriptor_plan[c][i] = random_bits();
      for (int a = 0; a < SHAPES; a++) begin
        shape_planned[c][a] = 1'b1;
        shape_plan[c][a] = ramps ? ramp_entry() : random_entry();
      end
    end
  endfunction

  // packets over a ring of table entries, cut at random places
  function automatic void queue_descriptor_ring(int c, int first, int count);
    int done;
    done = 0;
    while (done < count) begin
      int length;
      int start;
      length = $urandom_range(count - done, 1);
      if ($urandom_range(3) == 0)
        length = count - done;
      start = (first + done) % DESCRIPTORS;
      queue_word(c, TAG_HEADER, header_word(OP_DESC_WR, start));
      for (int j = 0; j < length; j++)
        queue_word(c, TAG_PAYLOAD, descriptor_plan[c][(start + j) % DESCRIPTORS]);
      done += length;
      if (done < count && $urandom_range(1) == 0)
        queue_word(c, TAG_SAMPLES, random_bits());
    end
  endfunction

  function automatic void queue_shape_group(int c, int address);
    for (int g = 0; g < GROUP; g++)
      queue_word(c, TAG_PAYLOAD, shape_plan[c][address][16*g +: 16]);
  endfunction

  function automatic void queue_shape_ring(int c, int first, int count);
    int done;
    done = 0;
    while (done < count) begin
      int length;
      int start;
      length = $urandom_range(count - done, 1);
      if ($urandom_range(3) == 0)
        length = count - done;
      start = (first + done) % SHAPES;
      queue_word(c, TAG_HEADER, header_word(OP_SHAPE_WR, start));
      for (int g = 0; g < length; g++)
        queue_shape_group(c, (start + g) % SHAPES);
      done += length;
      if (done < count && $urandom_range(1) == 0)
        queue_word(c, TAG_SAMPLES, random_bits());
    end
  endfunction

  // planned shape entries in runs of neighbours, then every descriptor
  function automatic void queue_plan(int c);
    int a;
    a = 0;
    while (a < SHAPES) begin
      if (shape_planned[c][a]) begin
        int length;
        length = 0;
        while (a + length < SHAPES && shape_planned[c][a + length])
          length++;
        queue_shape_ring(c, a, length);
        a += length;
      end else begin
        a++;
      end
    end
    queue_descriptor_ring(c, $urandom_range(DESCRIPTORS - 1), DESCRIPTORS);
  endfunction

  task automatic load_plan();
    for (int c = 0; c < CHANNELS; c++)
      queue_plan(c);
    drain();
  endtask

  task automatic power_up(int count);
    rst_n = 1'b0;
    ticks(count);
    rst_n = 1'b1;
    for (int c = 0; c < CHANNELS; c++)
      source[c].resync();
  endtask

  function automatic int stream_other_than(int c);
    return (c + 1 + $urandom_range(CHANNELS - 2)) % CHANNELS;
  endfunction

  // every lane of an idle channel must hold its level for a while
  function automatic void expect_settled(int c, int words);
    for (int i = 1; i <= words; i++) begin
      flat_check_t entry;
      entry.edge_number = model.edges + i;
      entry.channel = c;
      entry.value = model.channel[c].level ? 255 : 0;
      flat_checks.push_back(entry);
    end
  endfunction

  function automatic void expect_flat_next(int c, int value);
    flat_check_t entry;
    entry.edge_number = model.edges + 1;
    entry.channel = c;
    entry.value = value;
    flat_checks.push_back(entry);
  endfunction

  // sustained run on four channels
  task automatic test_workload();
    int latency [CHANNELS];
    longint fewest;
    power_up(24);
    plan_everything(1'b1);
    load_plan();
    ticks(4);
    $display("workload: every table entry loaded on four channels by cycle %0d", cycle);

    for (int c = 0; c < CHANNELS; c++)
      source[c].limit(8, 20, 5);
    watch_latency = 1'b1;
    put_header($urandom_range(CHANNELS - 1), OP_START, 4'hF);
    tick();
    window_from = model.edges + LATENCY;
    window_to = MAX_CYCLES;
    ticks(2400);
    put_header($urandom_range(CHANNELS - 1), OP_STOP, 4'hF);
    tick();
    window_to = model.edges + LATENCY;
    tick();
    for (int c = 0; c < CHANNELS; c++)
      expect_settled(c, 12);
    ticks(14);

    for (int c = 0; c < CHANNELS; c++) begin
      latency[c] = rise_cycle[c] < 0 ? -1 : int'(rise_cycle[c] + 1 - first_edge[c]);
      if (latency[c] != latency[0])
        fail($sformatf("latency of channel %0d is %0d cycles, channel 0 has %0d", c, latency[c], latency[0]));
    end
    if (latency[0] != LATENCY)
      fail($sformatf("latency is %0d cycles", latency[0]));
    $display("FIGURE latency_cycles %0d", latency[0]);

    fewest = matched[0];
    for (int c = 1; c < CHANNELS; c++)
      if (matched[c] < fewest)
        fewest = matched[c];
    if (window_cycles != window_to - window_from + 1)
      fail($sformatf("measured window holds %0d of %0d cycles", window_cycles, window_to - window_from + 1));
    if (window_cycles > 0 && fewest == LANES * window_cycles)
      $display("FIGURE samples_per_clock %0d", LANES);
    else if (window_cycles > 0)
      $display("FIGURE samples_per_clock %0.3f", real'(fewest) / real'(window_cycles));
    else
      $display("FIGURE samples_per_clock 0");
    $display("workload: %0d run words per channel matched the model from cycle %0d to %0d",
             window_cycles, window_from, window_to);
  endtask

  function automatic bit every_entry_read();
    for (int c = 0; c < CHANNELS; c++) begin
      for (int i = 0; i < DESCRIPTORS; i++)
        if (model.channel[c].descriptor_reads[i] == 0)
          return 1'b0;
      for (int a = 0; a < SHAPES; a++)
        if (model.channel[c].shape_reads[a] == 0)
          return 1'b0;
    end
    return 1'b1;
  endfunction

  // whole tables through packets, then every entry through the shaped output
  task automatic test_tables();
    int combos [$];
    int longest;
    int words;
    power_up(20);

    // every slew and phase twice over the descriptors, random taps
    for (int c = 0; c < CHANNELS; c++) begin
      int entry;
      for (int half = 0; half < 2; half++) begin
        combos.delete();
        for (int i = 0; i < SHAPES; i++)
          combos.push_back(i);
        combos.shuffle();
        for (int i = 0; i < SHAPES; i++) begin
          bit [15:0] value;
          value = random_bits();
          value[4:0] = 5'(combos[i] % 32);
          value[10:8] = 3'(combos[i] / 32);
          descriptor_plan[c][half * SHAPES + i] = value;
        end
      end
      for (int a = 0; a < SHAPES; a++) begin
        shape_planned[c][a] = 1'b1;
        shape_plan[c][a] = random_entry();
      end

      // the first edge of the run reads the entries written last
      entry = int'(descriptor_plan[c][0][10:8]) * 32 + int'(descriptor_plan[c][0][4:0]);
      queue_shape_ring(c, (entry + 1) % SHAPES, SHAPES);
      queue_descriptor_ring(c, 1, DESCRIPTORS);
    end

    // streams 0 to 2 end together, stream 3 one word later with the START
    longest = queue[CHANNELS - 1].size() - 1;
    for (int c = 0; c < CHANNELS - 1; c++)
      if (queue[c].size() > longest)
        longest = queue[c].size();
    for (int c = 0; c < CHANNELS; c++)
      while (queue[c].size() < longest + (c == CHANNELS - 1 ? 1 : 0)) begin
        word_t junk;
        junk.tag = 2'(TAG_SAMPLES);
        junk.data = random_bits();
        queue[c].push_front(junk);
      end
    ticks(longest);
    if (queue[CHANNELS - 1].size() != 1)
      fail("bench: stream 3 is not one payload word from its end");
    put_header(0, OP_START, 4'hF);
    tick();
    $display("tables: 512 descriptors and 256 shape entries loaded per channel, %0d payload words per entry, START one word after the last payload",
             GROUP);

    // first read in the first run word
    for (int c = 0; c < CHANNELS; c++) begin
      model.channel[c].clear_reads();
      put_marker(c, '{0});
      source[c].limit(16, 18, 0);
    end
    tick();
    words = 1;
    while (!every_entry_read() && words < 800) begin
      tick();
      words++;
    end
    if (!every_entry_read())
      fail("bench: the run did not read every table entry");
    else
      $display("tables: every descriptor and shape entry of four channels read and checked in %0d run words", words);

    put_header(1, OP_STOP, 4'hF);
    tick();
    tick();
    for (int c = 0; c < CHANNELS; c++)
      expect_settled(c, 6);
    ticks(8);

    // rewrite the head of each table while idle
    for (int c = 0; c < CHANNELS; c++) begin
      for (int i = 0; i < 8; i++) begin
        int a;
        descriptor_plan[c][i] = random_bits();
        a = int'(descriptor_plan[c][i][10:8]) * 32 + int'(descriptor_plan[c][i][4:0]);
        shape_plan[c][a] = random_entry();
        queue_shape_ring(c, a, 1);
      end
      queue_descriptor_ring(c, 0, 8);
      source[c].limit(16, 30, 0);
    end
    drain();
    put_header(2, OP_START, 4'hF);
    tick();
    for (int c = 0; c < CHANNELS; c++)
      model.channel[c].clear_reads();
    ticks(60);
    for (int c = 0; c < CHANNELS; c++)
      for (int i = 0; i < 4; i++)
        if (model.channel[c].descriptor_reads[i] == 0)
          fail($sformatf("bench: rewritten descriptor %0d of channel %0d was not read", i, c));
    put_header(3, OP_STOP, 4'hF);
    tick();
    ticks(4);
    $display("tables: rewritten entries checked after a new START");
  endtask

  // STOP, then START 1 to 10 words later, with edges in flight
  task automatic scenario_restart(int c, int gap);
    int stop_stream;
    int start_stream;
    stop_stream = $urandom_range(CHANNELS - 1);
    start_stream = $urandom_range(CHANNELS - 1);

    // a run that ended high starts with an all-ones word
    if (source[c].level) begin
      put_marker(c, '{});
      expect_flat_next(c, 255);
      tick();
    end
    put_marker(c, '{3});
    tick();
    put_marker(c, '{});
    tick();
    put_marker(c, '{15});
    tick();
    if (stop_stream != c)
      put_marker(c, '{7});
    put_header(stop_stream, OP_STOP, 1 << c);
    tick();
    ticks(gap - 1);
    put_header(start_stream, OP_START, (1 << c) | $urandom_range(15));
    tick();
  endtask

  task automatic test_restart();
    int gaps [$];
    power_up(20);
    plan_phases(2);
    for (int c = 0; c < CHANNELS; c++) begin
      descriptor_plan[c][0] = phase_descriptor(0, 0);
      descriptor_plan[c][1] = phase_descriptor(7, 31);
      descriptor_plan[c][2] = phase_descriptor(0, 0);
    end
    load_plan();
    for (int c = 0; c < CHANNELS; c++)
      source[c].limit(8, 24, 5);
    put_header(0, OP_START, 4'hF);
    tick();
    ticks(20);

    for (int c = 0; c < CHANNELS; c++) begin
      gaps.delete();
      for (int g = 1; g <= 10; g++)
        gaps.push_back(g);
      gaps.shuffle();
      put_header($urandom_range(CHANNELS - 1), OP_STOP, 1 << c);
      tick();
      ticks($urandom_range(4));
      put_header($urandom_range(CHANNELS - 1), OP_START, 1 << c);
      tick();
      foreach (gaps[i])
        scenario_restart(c, gaps[i]);
      ticks(6);
      $display("restart: channel %0d stopped and started again after 1 to 10 words, edges in flight", c);
    end
    put_header(1, OP_STOP, 4'hF);
    tick();
    ticks(4);
  endtask

  // runs that end with a spill, and a late rise with an early fall
  task automatic scenario_ending(int c, int kind);
    int other;
    bit own;
    int lane;
    bit high_pulse;
    other = stream_other_than(c);
    own = $urandom_range(1) == 1;
    put_header($urandom_range(CHANNELS - 1), OP_START, 1 << c);
    tick();

    put_marker(c, '{12});
    if (kind == 2)
      put_header(other, OP_STOP, 1 << c);
    tick();
    if (kind == 1) begin
      put_header(c, OP_STOP, 1 << c);
      tick();
    end else if (kind == 3 || kind == 4) begin
      put_marker(c, '{});
      tick();
      put_marker(c, '{15});
      if (kind == 4)
        put_header(other, OP_STOP, 1 << c);
      tick();
      if (kind == 3) begin
        put_header(c, OP_STOP, 1 << c);
        tick();
      end
    end else if (kind == 5 || kind == 6) begin
      put_marker(c, '{});
      tick();
      high_pulse = !source[c].level;
      capture.delete();
      capture_channel = c;
      capture_from = model.edges + 1 + LATENCY - 1;
      capture_to = capture_from + 2;
      if (kind == 5) begin
        lane = $urandom_range(7);
        put_marker(c, '{lane, lane + 8});
        tick();
      end else begin
        lane = $urandom_range(15, 8);
        put_marker(c, '{lane});
        tick();
        put_marker(c, '{lane - 8});
        tick();
      end
      put_marker(c, '{});
      tick();
      if (own) begin
        put_header(c, OP_STOP, 1 << c);
      end else begin
        put_marker(c, '{});
        put_header(other, OP_STOP, 1 << c);
      end
      tick();
    end
    tick();
    expect_settled(c, 10);
    ticks(10);

    // one peak at full level
    if (kind == 5 || kind == 6) begin
      int peak;
      int turn;
      bit shaped;
      capture_channel = -1;
      peak = high_pulse ? 0 : 255;
      turn = 0;
      foreach (capture[i])
        if (high_pulse ? capture[i] > peak : capture[i] < peak) begin
          peak = capture[i];
          turn = i;
        end
      shaped = capture.size() == 3 * LANES;
      for (int i = 1; i < capture.size(); i++) begin
        if (i <= turn && (high_pulse ? capture[i] < capture[i - 1] : capture[i] > capture[i - 1]))
          shaped = 1'b0;
        if (i > turn && (high_pulse ? capture[i] > capture[i - 1] : capture[i] < capture[i - 1]))
          shaped = 1'b0;
      end
      if (peak != (high_pulse ? 255 : 0) || !shaped)
        fail($sformatf("channel %0d eight-sample pulse at lane %0d peaks at %0d or has a notch", c, lane, peak));
    end
  endtask

  task automatic test_run_end();
    int kinds [$];
    power_up(20);
    plan_phases(2);
    for (int c = 0; c < CHANNELS; c++) begin
      descriptor_plan[c][0] = phase_descriptor(5, phases[2]);
      descriptor_plan[c][1] = phase_descriptor(7, 31);
      descriptor_plan[c][2] = phase_descriptor(0, 0);
    end
    load_plan();
    for (int c = 0; c < CHANNELS; c++)
      source[c].limit(8, 30, 5);
    put_header(0, OP_START, 4'hF);
    tick();
    ticks(12);

    for (int c = 0; c < CHANNELS; c++) begin
      put_header($urandom_range(CHANNELS - 1), OP_STOP, 1 << c);
      tick();
      tick();
      kinds.delete();
      for (int k = 1; k <= 6; k++)
        kinds.push_back(k);
      kinds.shuffle();
      foreach (kinds[i])
        for (int level = 0; level < 2; level++) begin
          if (source[c].level != level[0])
            scenario_ending(c, 1);
          scenario_ending(c, kinds[i]);
        end
      put_header($urandom_range(CHANNELS - 1), OP_START, 1 << c);
      tick();
      $display("run_end: channel %0d spills of both polarities settle after STOP from its own and other streams, eight-sample pulses reach full level",
               c);
    end
    put_header(2, OP_STOP, 4'hF);
    tick();
    ticks(4);
  endtask

  // headers on running streams, and requests that meet in one word
  task automatic test_streams();
    int a;
    int b;
    int mask;
    int c;
    power_up(20);
    plan_phases(2);
    load_plan();
    for (int s = 0; s < CHANNELS; s++)
      source[s].limit(8, 28, 5);

    // START on two streams at once
    a = $urandom_range(CHANNELS - 1);
    b = stream_other_than(a);
    mask = $urandom_range(14, 1);
    put_header(a, OP_START, mask);
    put_header(b, OP_START, 15 & ~mask);
    tick();
    ticks(16);

    // START for live channels, with low argument bits that look like transitions
    put_header(a, OP_START, 4'b0010);
    put_header(b, OP_START, 4'b0101);
    tick();
    ticks(12);

    // START and STOP for one live channel in one word
    c = $urandom_range(CHANNELS - 1);
    a = $urandom_range(CHANNELS - 1);
    b = stream_other_than(a);
    put_header(a, OP_STOP, 1 << c);
    put_header(b, OP_START, 1 << c);
    tick();
    put_header(b, OP_STOP, 1 << c);
    put_header(a, OP_START, 1 << c);
    tick();
    ticks(3);
    put_header(a, OP_START, 1 << c);
    put_header(b, OP_STOP, (1 << c) | $urandom_range(15));
    tick();
    put_header(b, OP_STOP, 1 << c);
    tick();
    ticks(4);
    put_header(stream_other_than(c), OP_START, 1 << c);
    tick();
    ticks(12);

    // STOP on two streams at once, then START on two streams at once
    a = $urandom_range(CHANNELS - 1);
    b = stream_other_than(a);
    put_header(a, OP_STOP, 4'b0011);
    put_header(b, OP_STOP, 4'b0100);
    tick();
    ticks(5);
    put_header(a, OP_START, 4'b0001);
    put_header(b, OP_START, 4'b0110);
    tick();
    ticks(12);
    $display("streams: START and STOP on two streams at once, STOP over START in one word, START for live and STOP for idle channels ignored");

    // random headers on running and idle streams
    for (int i = 0; i < 500; i++) begin
      for (int s = 0; s < CHANNELS; s++) begin
        int r;
        r = $urandom_range(99);
        if (r < 6)
          put_header(s, OP_START, $urandom_range(15));
        else if (r < 8)
          put_header(s, OP_STOP, $urandom_range(15));
        else if (r < 9)
          put_header(s, OP_STOP, 1 << $urandom_range(CHANNELS - 1));
      end
      tick();
    end
    $display("streams: %0d words with START and STOP for one channel, headers shaped as held level on running streams",
             both_requests);
    if (both_requests == 0)
      fail("bench: no START and STOP met in one word");

    // table write in the word of a START from another stream
    put_header(0, OP_START, 4'hF);
    tick();
    for (int ch = 0; ch < CHANNELS; ch++) begin
      put_header($urandom_range(CHANNELS - 1), OP_STOP, 1 << ch);
      tick();
      tick();
      for (int i = 0; i < 4; i++)
        descriptor_plan[ch][i] = phase_descriptor($urandom_range(7), phases[$urandom_range(phases.size() - 1)]);
      queue_shape_ring(ch, 31 + 32 * $urandom_range(7), 1);
      queue_descriptor_ring(ch, 0, 4);
      while (queue[ch].size() > 1)
        tick();
      put_header(stream_other_than(ch), OP_START, 1 << ch);
      tick();
      ticks(20);
    end
    $display("streams: table writes accepted in the word of a START from another stream, read in the first run words");

    // packet words on running streams
    put_header(1, OP_START, 4'hF);
    tick();
    ticks(6);
    for (int ch = 0; ch < CHANNELS; ch++) begin
      put_tagged(ch, TAG_PAYLOAD, random_bits());
      tick();
      ticks(3);
    end
    for (int ch = 0; ch < CHANNELS; ch++) begin
      put_header(ch, OP_DESC_WR, $urandom_range(511));
      tick();
      put_header(ch, OP_SHAPE_WR, $urandom_range(255));
      tick();
      put_tagged(ch, TAG_PAYLOAD, random_bits());
      tick();
    end
    ticks(20);
    put_header(2, OP_STOP, 4'hF);
    tick();
    ticks(4);
    $display("streams: payload and table headers on four running streams flagged and shaped as held level");
  endtask

  function automatic void put_pattern(int c, int pattern, int word);
    case (pattern)
      0: case (word) 0: put_marker(c, '{0, 8});  1: put_marker(c, '{0});  default: put_marker(c, '{}); endcase
      1: case (word) 0: put_marker(c, '{2, 10}); 1: put_marker(c, '{3});  default: put_marker(c, '{}); endcase
      2: case (word) 0: put_marker(c, '{7, 15}); 1: put_marker(c, '{7});  default: put_marker(c, '{}); endcase
      3: case (word) 0: put_marker(c, '{4, 12}); 1: put_marker(c, '{4, 12}); 2: put_marker(c, '{4}); default: put_marker(c, '{}); endcase
      4: case (word) 0: put_marker(c, '{1});     1: put_marker(c, '{1, 9});  2: put_marker(c, '{1}); default: put_marker(c, '{}); endcase
      default: case (word) 0: put_marker(c, '{5, 13}); 1: put_marker(c, '{5}); 2: put_marker(c, '{6, 14}); 3: put_marker(c, '{6}); default: put_marker(c, '{}); endcase
    endcase
  endfunction

  function automatic void put_many_transitions(int c);
    int lanes [$];
    int count;
    count = $urandom_range(16, 3);
    for (int l = 0; l < LANES; l++)
      lanes.push_back(l);
    lanes.shuffle();
    lanes = lanes[0:count - 1];
    put_marker(c, lanes);
  endfunction

  // every pair of lanes as a two-transition word, with a quiet word after each
  task automatic lane_pairs();
    int pairs [CHANNELS][$];
    for (int c = 0; c < CHANNELS; c++) begin
      for (int first = 0; first < LANES; first++)
        for (int second = first + 1; second < LANES; second++)
          pairs[c].push_back(16 * first + second);
      pairs[c].shuffle();
    end
    for (int i = 0; i < pairs[0].size(); i++) begin
      bit [CHANNELS - 1:0] close;

      // changed for release 1.3: a pair closer than eight samples breaks the marker rule, as does
      // a first transition closer than that to the latest transition of the word before
      for (int c = 0; c < CHANNELS; c++) begin
        close[c] = pairs[c][i] % 16 - pairs[c][i] / 16 < SHORTEST_PULSE ||
                   source[c].since + pairs[c][i] / 16 < SHORTEST_PULSE;
        put_marker(c, '{pairs[c][i] / 16, pairs[c][i] % 16});
      end
      tick();
      for (int c = 0; c < CHANNELS; c++)
        if (short_edge[c] == NEVER && close[c])
          short_edge[c] = model.edges;
      for (int c = 0; c < CHANNELS; c++)
        put_marker(c, '{});
      tick();
    end
  endtask

  // two-edge then one-edge words, and words with more transitions
  task automatic test_edges();
    power_up(20);
    plan_phases(3);

    // short then long delays, so a wrong lane of a second edge is not hidden by its placement
    for (int c = 0; c < CHANNELS; c++)
      for (int i = 0; i < DESCRIPTORS; i++)
        descriptor_plan[c][i] = phase_descriptor(i % 2 == 0 ? $urandom_range(1) : $urandom_range(7, 6),
                                                 phases[$urandom_range(phases.size() - 1)]);
    load_plan();

    // idle channel 3 ignores illegal words
    for (int i = 0; i < 12; i++) begin
      put_many_transitions(3);
      tick();
    end
    put_header(3, OP_START, 4'b0111);
    tick();
    for (int i = 0; i < 8; i++) begin
      put_many_transitions(3);
      tick();
    end
    put_header(0, OP_START, 4'b1000);
    tick();
    ticks(4);

    // patterns in lockstep on all channels
    for (int round = 0; round < 3; round++)
      for (int p = 0; p < 6; p++) begin
        for (int c = 0; c < CHANNELS; c++)
          put_marker(c, '{});
        tick();
        for (int w = 0; w < 5; w++) begin
          for (int c = 0; c < CHANNELS; c++)
            put_pattern(c, (p + c + round) % 6, w);
          tick();
        end
      end
    for (int c = 0; c < CHANNELS; c++)
      source[c].limit(8, 9, 0);
    ticks(200);
    $display("edges: %0d two-edge words followed by one-edge words", two_then_one);
    if (two_then_one < 50)
      fail("bench: too few two-edge words followed by one-edge words");

    // every lane pair from either edge index parity, and every single lane, before the illegal words
    lane_pairs();
    for (int c = 0; c < CHANNELS; c++)
      put_marker(c, '{$urandom_range(15)});
    tick();
    for (int c = 0; c < CHANNELS; c++)
      put_marker(c, '{});
    tick();
    lane_pairs();
    for (int l = 0; l < LANES; l++) begin
      for (int c = 0; c < CHANNELS; c++)
        put_marker(c, '{l});
      tick();
      for (int c = 0; c < CHANNELS; c++)
        put_marker(c, '{});
      tick();
    end

    // changed for release 1.3: each channel flags at its first pulse shorter than eight samples,
    // where no error was expected before
    for (int c = 0; c < CHANNELS; c++)
      if (model.packet_error_edge[c] != NEVER || model.rule_error_edge[c] != short_edge[c])
        fail($sformatf("bench: channel %0d flagged other than at its first short pulse before the illegal words", c));
    $display("edges: every two-transition lane pair from both edge index parities and every single lane, marker-rule errors only from the first short pulse");

    // three transitions on channels 0 and 1, four on 2 and 3, one word apart
    for (int c = 0; c < CHANNELS; c++)
      put_marker(c, '{});
    tick();
    put_marker(0, '{2, 5, 9});
    put_marker(2, '{1, 4, 8, 12});
    tick();
    put_marker(1, '{3, 11, 12});
    put_marker(3, '{0, 3, 13, 15});
    put_marker(0, '{});
    put_marker(2, '{});
    tick();
    for (int c = 0; c < CHANNELS; c++)
      put_marker(c, '{});
    tick();

    // illegal words and short pulses among legal ones
    for (int c = 0; c < CHANNELS; c++)
      source[c].limit(8, 16, 0);
    for (int i = 0; i < 600; i++) begin
      for (int c = 0; c < CHANNELS; c++) begin
        int r;
        r = $urandom_range(99);
        if (r < 15) begin
          put_many_transitions(c);
        end else if (r < 35) begin
          int first;
          first = $urandom_range(14, r < 25 ? 0 : 9);
          put_marker(c, '{first, $urandom_range(15, first + 1)});
        end
      end
      tick();
    end
    put_header(0, OP_STOP, 4'hF);
    tick();
    ticks(4);

    // short pulses and even counts of transitions
    put_header(1, OP_START, 4'hF);
    tick();
    for (int i = 0; i < 300; i++) begin
      for (int c = 0; c < CHANNELS; c++) begin
        int r;
        r = $urandom_range(99);
        if (r < 40) begin
          int first;
          first = $urandom_range(14);
          put_marker(c, '{first, $urandom_range(15, first + 1)});
        end else if (r < 55) begin
          int lanes [$];
          for (int l = 0; l < LANES; l++)
            lanes.push_back(l);
          lanes.shuffle();
          lanes = lanes[0:2 * $urandom_range(8, 2) - 1];
          put_marker(c, lanes);
        end
      end
      tick();
    end
    $display("edges: %0d words with three transitions, %0d with four, %0d second edges held at the limit of 735",
             three_transitions, four_transitions, limited);
    if (three_transitions == 0 || four_transitions == 0 || limited == 0)
      fail("bench: illegal words did not reach every case");
    put_header(0, OP_STOP, 4'hF);
    tick();
    ticks(4);
  endtask

  // the bench's own account of which channels a segment flags
  function automatic void expect_errors(string name, bit [3:0] flagged);
    for (int c = 0; c < CHANNELS; c++) begin
      bit seen;
      seen = model.packet_error_edge[c] != NEVER || model.rule_error_edge[c] != NEVER;
      if (seen != flagged[c])
        fail($sformatf("bench: segment %s %s an error on channel %0d", name, seen ? "gave" : "did not give", c));
    end
    $display("errors: %s, sh_err timing checked on every channel", name);
  endfunction

  // a run on every channel that reads the first descriptors
  task automatic read_back_head();
    put_header($urandom_range(CHANNELS - 1), OP_START, 4'hF);
    tick();
    for (int c = 0; c < CHANNELS; c++) begin
      model.channel[c].clear_reads();
      put_marker(c, '{0});
      source[c].limit(16, 18, 0);
    end
    tick();
    ticks(10);
    put_header($urandom_range(CHANNELS - 1), OP_STOP, 4'hF);
    tick();
    ticks(3);
    for (int c = 0; c < CHANNELS; c++)
      for (int i = 0; i < 6; i++)
        if (model.channel[c].descriptor_reads[i] == 0)
          fail($sformatf("bench: descriptor %0d of channel %0d was not read back", i, c));
  endtask

  task automatic test_errors();
    int a;
    int entry;
    bit [63:0] kept_entry;
    power_up(20);
    plan_phases(2);
    load_plan();

    // reserved tag, opcodes 0 and 5, payload without a header
    reset_for(16);
    ticks(2);
    put_tagged(0, TAG_RESERVED, random_bits());
    tick();
    ticks(2);
    put_header(1, 0, 0);
    tick();
    put_header(2, 5, 0);
    tick();
    ticks(3);
    put_tagged(3, TAG_PAYLOAD, random_bits());
    tick();
    ticks(12);
    expect_errors("reserved tag, opcodes 0 and 5, payload with no packet", 4'b1111);

    // reserved opcodes 6 to 13
    for (int base = 6; base < 14; base += 4) begin
      reset_for(16);
      ticks(1);
      for (int c = 0; c < CHANNELS; c++) begin
        put_header(c, base + c, 0);
        tick();
        ticks(c);
      end
      ticks(12);
      expect_errors($sformatf("opcodes %0d to %0d", base, base + 3), 4'b1111);
    end

    // opcodes 14 and 15, shape packets cut short after one and three words
    reset_for(16);
    put_header(0, 14, 0);
    queue_word(2, TAG_HEADER, header_word(OP_SHAPE_WR, 32 * $urandom_range(7)));
    queue_word(2, TAG_PAYLOAD, random_bits());
    queue_word(3, TAG_HEADER, header_word(OP_SHAPE_WR, 31 + 32 * $urandom_range(7)));
    for (int i = 0; i < 3; i++)
      queue_word(3, TAG_PAYLOAD, random_bits());
    tick();
    put_header(1, 15, 0);
    tick();
    ticks(14);
    expect_errors("opcodes 14 and 15, shape packets cut short", 4'b1111);

    // table headers, payload and a reserved tag on running streams
    reset_for(16);
    put_header(0, OP_START, 4'hF);
    tick();
    ticks(4);
    put_header(0, OP_DESC_WR, $urandom_range(511));
    tick();
    put_header(1, OP_SHAPE_WR, $urandom_range(255));
    tick();
    ticks(1);
    put_tagged(2, TAG_PAYLOAD, random_bits());
    tick();
    put_tagged(3, TAG_RESERVED, random_bits());
    tick();
    ticks(12);
    put_header(0, OP_STOP, 4'hF);
    tick();
    ticks(4);
    expect_errors("table headers, payload and reserved tag on running streams", 4'b1111);

    // payload on a first word, table header on a flush word, three and four transitions
    reset_for(16);
    put_header(0, OP_DESC_WR, 100);
    put_header(1, OP_START, 4'b0001);
    tick();
    put_tagged(0, TAG_PAYLOAD, random_bits());
    tick();
    put_header(2, OP_START, 4'b1110);
    tick();
    ticks(3);
    put_header(1, OP_STOP, 4'b0010);
    tick();
    put_header(1, OP_DESC_WR, $urandom_range(511));
    tick();
    put_marker(2, '{});
    tick();
    put_marker(2, '{2, 5, 9});
    tick();
    ticks(2);
    put_marker(3, '{});
    tick();
    put_marker(3, '{1, 4, 8, 12});
    tick();
    ticks(12);
    put_header(0, OP_STOP, 4'hF);
    tick();
    ticks(4);
    expect_errors("payload on a first word, DESC_WR on a flush word, three and four transitions", 4'b1111);

    // words that must not flag
    reset_for(16);
    for (int i = 0; i < 4; i++) begin
      put_many_transitions(0);
      tick();
    end
    a = 32 * $urandom_range(7) + phases[$urandom_range(phases.size() - 1)];
    queue_word(1, TAG_HEADER, header_word(OP_SHAPE_WR, a));
    queue_shape_group(1, a);
    queue_shape_group(1, (a + 1) % SHAPES);
    queue_word(1, TAG_SAMPLES, random_bits());
    queue_word(1, TAG_HEADER, header_word(OP_DESC_WR, 0));
    queue_word(1, TAG_PAYLOAD, descriptor_plan[1][0]);
    queue_word(1, TAG_PAYLOAD, descriptor_plan[1][1]);
    queue_word(1, TAG_HEADER, header_word(OP_START, 0));
    queue_word(3, TAG_HEADER, header_word(OP_SHAPE_WR, a));
    queue_word(3, TAG_HEADER, header_word(OP_SHAPE_WR, a));
    queue_shape_group(3, a);
    put_header(2, OP_STOP, 4'b0100);
    tick();
    put_header(2, OP_START, 4'b0100);
    put_header(0, OP_STOP, 4'b0100);
    tick();
    drain();
    ticks(12);
    if (model.kind[2] != IDLE)
      fail("bench: START with STOP left channel 2 running");
    expect_errors("three transitions while idle, whole packets, empty packet, STOP for an idle channel", 4'b0000);

    // a cut-short group leaves the entry as it was
    reset_for(16);
    entry = int'(descriptor_plan[0][0][10:8]) * 32 + int'(descriptor_plan[0][0][4:0]);
    shape_plan[0][entry] = ramp_entry();
    kept_entry = shape_plan[0][entry];
    queue_word(0, TAG_HEADER, header_word(OP_SHAPE_WR, entry));
    queue_shape_group(0, entry);
    queue_word(0, TAG_HEADER, header_word(OP_SHAPE_WR, entry));
    for (int i = 0; i < GROUP - 1; i++)
      queue_word(0, TAG_PAYLOAD, random_bits());
    drain();
    tick();
    put_header(1, OP_START, 4'b0001);
    tick();
    put_marker(0, '{0});
    tick();
    ticks(3);
    put_header(0, OP_STOP, 4'b0001);
    tick();
    if (model.channel[0].shape[entry] != kept_entry)
      fail("bench: cut-short group changed the model's table");

    // payload and reserved tag on flush words, payload on a first word after a cut-short group
    put_header(0, OP_START, 4'b1010);
    tick();
    ticks(3);
    put_header(1, OP_STOP, 4'b1010);
    tick();
    put_tagged(1, TAG_PAYLOAD, random_bits());
    put_tagged(3, TAG_RESERVED, random_bits());
    tick();
    ticks(2);
    a = 32 * $urandom_range(7) + 31;
    queue_word(2, TAG_HEADER, header_word(OP_SHAPE_WR, a));
    queue_word(2, TAG_PAYLOAD, random_bits());
    queue_word(2, TAG_PAYLOAD, random_bits());
    tick();
    tick();
    put_header(3, OP_START, 4'b0100);
    tick();
    put_tagged(2, TAG_PAYLOAD, random_bits());
    tick();
    ticks(12);
    put_header(0, OP_STOP, 4'hF);
    tick();
    ticks(4);
    expect_errors("cut-short group discarded, payload and reserved tag on flush words, payload on a first word", 4'b1111);

    // payload words that must not write, read back through a run
    reset_for(16);
    for (int c = 0; c < CHANNELS; c++) begin
      for (int i = 0; i < 4; i++)
        descriptor_plan[c][i] = phase_descriptor($urandom_range(7), phases[$urandom_range(phases.size() - 1)]);
      queue_word(c, TAG_HEADER, header_word(OP_DESC_WR, 0));
      for (int i = 0; i < 4; i++)
        queue_word(c, TAG_PAYLOAD, descriptor_plan[c][i]);
      queue_word(c, TAG_SAMPLES, random_bits());
      for (int i = 0; i < c; i++)
        queue_word(c, TAG_SAMPLES, random_bits());
      queue_word(c, TAG_PAYLOAD, random_bits());
    end
    drain();
    ticks(2);
    read_back_head();

    // a payload dropped on a run word closes its packet, though only payload words follow
    for (int c = 0; c < CHANNELS; c++) begin
      a = stream_other_than(c);
      put_header(c, OP_DESC_WR, 0);
      put_header(a, OP_START, 1 << c);
      tick();
      put_tagged(c, TAG_PAYLOAD, random_bits());
      tick();
      put_tagged(c, TAG_PAYLOAD, random_bits());
      put_header(a, OP_STOP, 1 << c);
      tick();
      put_tagged(c, TAG_PAYLOAD, random_bits());
      tick();
      put_tagged(c, TAG_PAYLOAD, random_bits());
      tick();
    end
    ticks(2);
    read_back_head();
    expect_errors("payload with no packet and dropped payloads leave the tables as they were", 4'b1111);

    // the marker rule on one word per channel after each reset, the third transition in every lane first
    for (int round = 0; round < 30; round++) begin
      reset_for(16);
      put_header($urandom_range(CHANNELS - 1), OP_START, 4'hF);
      tick();
      for (int c = 0; c < CHANNELS; c++)
        put_marker(c, '{});
      tick();
      for (int c = 0; c < CHANNELS; c++) begin
        int lanes [$];
        if (round < LANES - 2) begin
          int third;
          int second;
          third = 2 + (round + 5 * c) % (LANES - 2);
          second = $urandom_range(third - 1, 1);
          lanes = '{$urandom_range(second - 1), second, third};
        end else begin
          int count;
          count = $urandom_range(5);
          for (int l = 0; l < LANES; l++)
            lanes.push_back(l);
          lanes.shuffle();
          lanes = lanes[0:count - 1];
        end
        put_marker(c, lanes);
      end
      tick();
      for (int c = 0; c < CHANNELS; c++)
        put_marker(c, '{});
      tick();
      ticks(9);
      put_header($urandom_range(CHANNELS - 1), OP_STOP, 4'hF);
      tick();
    end
    ticks(2);
    $display("errors: marker rule with the third transition in every lane, and on words of zero to five transitions, one reset each");

    // errors in the first words after reset
    reset_for(16);
    put_tagged(0, TAG_RESERVED, random_bits());
    put_tagged(1, TAG_PAYLOAD, random_bits());
    tick();
    put_header(2, 15, 0);
    tick();
    ticks(12);
    expect_errors("errors in the first two words after reset", 4'b0111);
  endtask

  // reset at its shortest, in mid-traffic, and the words just after it
  task automatic test_reset();
    int mask;
    int channel;
    power_up(16);

    // the first word after reset starts a run, and its bus word arrives
    mask = $urandom_range(15, 1);
    put_header($urandom_range(CHANNELS - 1), OP_START, mask);
    mark_bus = 1'b1;
    tick();
    for (int i = 0; i < 14; i++) begin
      for (int c = 0; c < CHANNELS; c++)
        if (mask[c])
          put_marker(c, '{});
      tick();
    end
    if (!bus_mark_seen)
      fail("bench: the bus word of the first edge after reset was not checked");
    for (int c = 1; c < CHANNELS; c++)
      put_marker(c, '{});
    put_header(0, OP_STOP, 4'hF);
    tick();
    ticks(4);
    $display("reset: START in the first word after a 16-cycle reset accepted, its sbus word two clocks later");

    plan_phases(2);
    load_plan();
    for (int c = 0; c < CHANNELS; c++)
      source[c].limit(8, 20, 5);

    // every channel idle at the high level when reset comes
    put_header($urandom_range(CHANNELS - 1), OP_START, 4'hF);
    tick();
    ticks(6);
    for (int c = 0; c < CHANNELS; c++)
      put_marker(c, '{});
    tick();
    for (int c = 0; c < CHANNELS; c++)
      put_marker(c, source[c].level ? '{} : '{8});
    tick();
    for (int c = 0; c < CHANNELS; c++)
      put_marker(c, '{});
    tick();
    put_header(0, OP_STOP, 4'hF);
    tick();
    ticks(6);
    reset_for(16);
    put_header($urandom_range(CHANNELS - 1), OP_START, 4'hF);
    tick();
    for (int c = 0; c < CHANNELS; c++)
      put_marker(c, '{});
    tick();
    for (int c = 0; c < CHANNELS; c++)
      put_marker(c, '{5});
    tick();
    ticks(12);
    put_header(0, OP_STOP, 4'hF);
    tick();
    ticks(4);
    $display("reset: reset of idle channels at the high level, then a run from level 0");

    for (int round = 0; round < 6; round++) begin
      put_header($urandom_range(CHANNELS - 1), OP_START, 4'hF);
      tick();
      ticks($urandom_range(40, 10));
      channel = $urandom_range(CHANNELS - 1);
      case (round)
        0, 3: begin
          // last payload word just before reset
          put_header(channel, OP_STOP, 1 << channel);
          tick();
          tick();
          descriptor_plan[channel][0] = phase_descriptor($urandom_range(7), phases[$urandom_range(phases.size() - 1)]);
          queue_descriptor_ring(channel, 0, 1);
          while (queue[channel].size() > 0)
            tick();
        end
        1, 4: begin
          // shape group half sent at reset
          put_header(channel, OP_STOP, 1 << channel);
          tick();
          tick();
          queue_word(channel, TAG_HEADER, header_word(OP_SHAPE_WR, 31));
          queue_word(channel, TAG_PAYLOAD, random_bits());
          queue_word(channel, TAG_PAYLOAD, random_bits());
          while (queue[channel].size() > 0)
            tick();
        end
        default: begin
          // error word just before reset, edges in flight
          put_tagged(channel, TAG_RESERVED, random_bits());
          tick();
        end
      endcase
      reset_for(16);

      // the first word after reset
      case (round)
        0, 3: begin
          put_header(stream_other_than(channel), OP_START, 1 << channel);
          tick();
          put_marker(channel, '{0});
          tick();
        end
        1, 4: begin
          put_tagged(channel, TAG_PAYLOAD, random_bits());
          tick();
        end
        2: begin
          descriptor_plan[channel][1] = phase_descriptor($urandom_range(7), phases[$urandom_range(phases.size() - 1)]);
          queue_descriptor_ring(channel, 1, 1);
          drain();
        end
        default: begin
          put_tagged(channel, TAG_RESERVED, random_bits());
          put_header(stream_other_than(channel), OP_START, 4'hF);
          tick();
        end
      endcase
      ticks(20);
      put_header($urandom_range(CHANNELS - 1), OP_STOP, 4'hF);
      tick();
      ticks(4);
      $display("reset: 16-cycle reset in mid-traffic, round %0d, and an access in the first word after it", round);
    end
  endtask

  // everything at random
  task automatic test_random();
    power_up($urandom_range(30, 16));
    plan_phases(3);
    load_plan();
    for (int c = 0; c < CHANNELS; c++)
      source[c].limit(8, $urandom_range(40, 9), 10);
    for (int i = 0; i < 2400; i++) begin
      for (int s = 0; s < CHANNELS; s++) begin
        int r;
        if (queue[s].size() > 0)
          continue;
        r = $urandom_range(999);
        if (model.kind[s] == IDLE && r < 30) begin
          if ($urandom_range(1) == 0) begin
            int first;
            int count;
            first = $urandom_range(DESCRIPTORS - 1);
            count = $urandom_range(12, 1);
            for (int j = 0; j < count; j++)
              descriptor_plan[s][(first + j) % DESCRIPTORS] =
                phase_descriptor($urandom_range(7), phases[$urandom_range(phases.size() - 1)]);
            queue_descriptor_ring(s, first, count);
          end else begin
            int address;
            address = 32 * $urandom_range(7) + phases[$urandom_range(phases.size() - 1)];
            shape_plan[s][address] = $urandom_range(1) ? ramp_entry() : random_entry();
            queue_shape_ring(s, address, 1);
          end
        end else if (r < 60) begin
          put_header(s, OP_START, $urandom_range(15));
        end else if (r < 75) begin
          put_header(s, OP_STOP, $urandom_range(15));
        end else if (r < 77) begin
          put_tagged(s, $urandom_range(1) ? TAG_RESERVED : TAG_PAYLOAD, random_bits());
        end else if (r < 79) begin
          put_header(s, $urandom_range(1) ? 0 : $urandom_range(15, 5), 0);
        end else if (r < 82 && model.live(s)) begin
          put_many_transitions(s);
        end
      end
      tick();
      if ($urandom_range(999) < 3) begin
        reset_for($urandom_range(24, 16));
        if ($urandom_range(1) == 0)
          for (int s = 0; s < CHANNELS; s++)
            queue[s].delete();
      end
    end
    $display("random: %0d words of mixed traffic checked", 2400);
  endtask

  // short-pulse rule of release 1.3
  task automatic quiet_words(int count);
    repeat (count) begin
      for (int c = 0; c < CHANNELS; c++)
        put_marker(c, '{});
      tick();
    end
  endtask

  function automatic string edge_name(longint number);
    return number == NEVER ? "none" : $sformatf("%0d", number);
  endfunction

  function automatic void expect_short(string name);
    for (int c = 0; c < CHANNELS; c++) begin
      if (model.packet_error_edge[c] != NEVER)
        fail($sformatf("bench: segment %s gave a packet error on channel %0d", name, c));
      if (model.rule_error_edge[c] != short_edge[c])
        fail($sformatf("bench: segment %s flagged channel %0d at edge %s where %s was due",
                       name, c, edge_name(model.rule_error_edge[c]), edge_name(short_edge[c])));
    end
    $display("short: %s, sh_err timing checked on every channel", name);
  endfunction

  task automatic test_short();
    int cases [CHANNELS][$];
    int in_word;
    int over_boundary;
    int restarts [$];
    power_up(20);
    plan_phases(2);
    load_plan();
    put_header($urandom_range(CHANNELS - 1), OP_START, 4'hF);
    tick();
    quiet_words(2);

    // every lane as the first transition after reset, with a late transition in flight at reset
    for (int round = 0; round < LANES; round++) begin
      for (int c = 0; c < CHANNELS; c++)
        put_marker(c, '{$urandom_range(15, 8)});
      tick();
      reset_for(16);
      put_header($urandom_range(CHANNELS - 1), OP_START, 4'hF);
      tick();
      for (int c = 0; c < CHANNELS; c++)
        put_marker(c, '{(round + 4 * c) % LANES});
      tick();
      quiet_words(11);
      for (int c = 0; c < CHANNELS; c++)
        short_edge[c] = NEVER;
      expect_short($sformatf("first transition after reset in lanes %0d, %0d, %0d and %0d",
                             round, (round + 4) % LANES, (round + 8) % LANES, (round + 12) % LANES));
    end

    // eight-sample pulses from every lane, within a word and across the boundary, starting once from each level
    for (int level = 0; level < 2; level++) begin
      for (int c = 0; c < CHANNELS; c++) begin
        cases[c].delete();
        for (int lane = 0; lane < LANES; lane++)
          cases[c].push_back(lane);
        cases[c].shuffle();
        put_marker(c, source[c].level != level[0] ? '{$urandom_range(15)} : '{});
      end
      tick();
      quiet_words(1);
      for (int i = 0; i < LANES; i++) begin
        for (int c = 0; c < CHANNELS; c++) begin
          int lane;
          lane = cases[c][i];
          if (lane < SHORTEST_PULSE)
            put_marker(c, '{lane, lane + SHORTEST_PULSE});
          else if ($urandom_range(1) == 1)
            put_marker(c, '{$urandom_range(lane - SHORTEST_PULSE), lane});
          else
            put_marker(c, '{lane});
        end
        tick();

        // the later transition, then a legal one after it at times
        for (int c = 0; c < CHANNELS; c++) begin
          int lane;
          lane = cases[c][i];
          if (lane >= SHORTEST_PULSE)
            put_marker(c, '{lane - SHORTEST_PULSE});
          else if ($urandom_range(1) == 1)
            put_marker(c, '{$urandom_range(15, lane)});
          else
            put_marker(c, '{});
        end
        tick();
        quiet_words(1);
      end
    end
    quiet_words(10);
    expect_short("eight-sample pulses from every lane within a word and across the boundary");

    // STOP then START 1 to 10 words later, a late transition before the STOP and an early one in the first word
    for (int c = 0; c < CHANNELS; c++) begin
      int gaps [$];
      for (int gap = 1; gap <= 10; gap++)
        gaps.push_back(gap);
      gaps.shuffle();
      foreach (gaps[i]) begin
        int late;
        int early;
        bit own;
        late = $urandom_range(15, 8);
        early = $urandom_range(7);
        own = $urandom_range(1) == 1;

        // the closest case, a rise in lane 14 and a fall in lane 0 of the next run 18 samples later
        if (gaps[i] == 1) begin
          late = 14;
          early = 0;
          own = 1'b0;
        end
        put_marker(c, '{});
        tick();
        if (source[c].level) begin
          put_marker(c, '{$urandom_range(15)});
          tick();
          put_marker(c, '{});
          tick();
        end
        put_marker(c, '{late});
        if (own) begin
          tick();
          put_header(c, OP_STOP, 1 << c);
        end else begin
          put_header(stream_other_than(c), OP_STOP, 1 << c);
        end
        tick();
        ticks(gaps[i] - 1);
        put_header($urandom_range(CHANNELS - 1), OP_START, 1 << c);
        tick();
        put_marker(c, '{early});
        tick();
        put_marker(c, '{});
        tick();
      end
    end
    quiet_words(10);
    expect_short("STOP then START after 1 to 10 words, a transition in lanes 8 to 15 before and in lanes 0 to 7 after");

    // header words inside a run are 16 samples of the held level
    for (int i = 0; i < 24; i++) begin
      int count;
      count = $urandom_range(3, 1);
      for (int c = 0; c < CHANNELS; c++)
        put_marker(c, '{$urandom_range(15, 8)});
      tick();
      repeat (count) begin
        for (int c = 0; c < CHANNELS; c++)
          put_header(c, OP_START, 4'hF);
        tick();
      end
      for (int c = 0; c < CHANNELS; c++)
        put_marker(c, '{$urandom_range(7)});
      tick();
      quiet_words(1);
    end
    quiet_words(10);
    expect_short("a late and an early transition on either side of one to three header words");

    // pulses of 1 to 7 samples from every lane, one per channel and reset
    in_word = 0;
    over_boundary = 0;
    for (int c = 0; c < CHANNELS; c++) begin
      cases[c].delete();
      for (int length = 1; length < SHORTEST_PULSE; length++)
        for (int lane = 0; lane < LANES; lane++)
          cases[c].push_back(LANES * length + lane);
      cases[c].shuffle();
    end
    for (int round = 0; round < cases[0].size(); round++) begin
      int path;
      path = round % 3;
      reset_for(16);
      put_header($urandom_range(CHANNELS - 1), OP_START, 4'hF);
      tick();

      // after quiet words, right in the first word after reset, or in the first word of a new run
      if (path != 1) begin
        for (int c = 0; c < CHANNELS; c++)
          put_marker(c, $urandom_range(1) == 1 ? '{$urandom_range(15)} : '{});
        tick();
        quiet_words(1);
      end
      if (path == 2) begin
        int gap;
        gap = round / 3 % 10 + 1;
        restarts.push_back(gap);
        put_header($urandom_range(CHANNELS - 1), OP_STOP, 4'hF);
        tick();
        ticks(gap - 1);
        put_header($urandom_range(CHANNELS - 1), OP_START, 4'hF);
        tick();
      end

      for (int c = 0; c < CHANNELS; c++) begin
        int length;
        int lane;
        length = cases[c][round] / LANES;
        lane = cases[c][round] % LANES;
        if (lane + length < LANES) begin
          put_marker(c, '{lane, lane + length});
          in_word++;
        end else if (lane >= SHORTEST_PULSE && $urandom_range(1) == 1) begin
          put_marker(c, '{$urandom_range(lane - SHORTEST_PULSE), lane});
          over_boundary++;
        end else begin
          put_marker(c, '{lane});
          over_boundary++;
        end
      end
      tick();
      for (int c = 0; c < CHANNELS; c++)
        short_edge[c] = cases[c][round] % LANES + cases[c][round] / LANES < LANES ? model.edges : NEVER;

      // the later transition across the boundary, with a legal one after it at times
      for (int c = 0; c < CHANNELS; c++) begin
        int later;
        later = cases[c][round] % LANES + cases[c][round] / LANES - LANES;
        if (later < 0)
          put_marker(c, '{});
        else if ($urandom_range(1) == 1)
          put_marker(c, '{later, $urandom_range(15, later + SHORTEST_PULSE)});
        else
          put_marker(c, '{later});
      end
      tick();
      for (int c = 0; c < CHANNELS; c++)
        if (short_edge[c] == NEVER)
          short_edge[c] = model.edges;
      quiet_words(10);
      expect_short($sformatf("%s, pulses of %0d, %0d, %0d and %0d samples",
                             path == 0 ? "after quiet words" : path == 1 ? "first word after reset" : "first word after STOP and START",
                             cases[0][round] / LANES, cases[1][round] / LANES, cases[2][round] / LANES, cases[3][round] / LANES));
    end
    $display("short: %0d short pulses within a word and %0d across the boundary flagged, %0d in first words after STOP and START",
             in_word, over_boundary, 4 * restarts.size());
    restarts.sort();
    if (in_word != 4 * 84 || over_boundary != 4 * 28 || restarts.size() < 10 || restarts[0] != 1 || restarts[$] != 10)
      fail("bench: the short pulses did not reach every case");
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
    checked_cycles = 0;
    checked_samples = 0;
    watch_latency = 1'b0;
    window_from = -1;
    window_to = -2;
    window_cycles = 0;
    capture_channel = -1;
    capture_from = 0;
    capture_to = 0;
    bus_mark_edge = -10;
    bus_mark_value = '0;
    bus_mark_seen = 1'b0;
    mark_bus = 1'b0;
    two_then_one = 0;
    limited = 0;
    three_transitions = 0;
    four_transitions = 0;
    both_requests = 0;
    for (int i = 0; i < 4; i++)
      bus_history[i] = '0;
    for (int c = 0; c < CHANNELS; c++) begin
      first_edge[c] = 0;
      rise_cycle[c] = -1;
      previous_kept[c] = 0;
      short_edge[c] = NEVER;
      matched[c] = 0;
      put[c] = 1'b0;
      put_word[c] = '0;
      queue[c].delete();
      source[c] = new();
    end
    model = new();

    if (!$value$plusargs("test=%s", test))
      test = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("trace_from=%d", trace_from))
      trace_from = -1;
    if (!$value$plusargs("trace_to=%d", trace_to))
      trace_to = -2;
    $display("test %s seed %0d", test, seed);
    #(period_ns / 4.0);

    begun = 1'b1;
    case (test)
      "workload", "tables", "restart", "run_end", "streams", "edges", "errors", "reset", "random", "short": ;
      default: begin
        fail($sformatf("unknown test %s", test));
        finish();
      end
    endcase
  end

  // one process per test keeps each compiled body small

  initial begin
    wait (begun);
    if (test == "workload") begin
      void'($urandom(seed));
      test_workload();
      finish();
    end
  end

  initial begin
    wait (begun);
    if (test == "tables") begin
      void'($urandom(seed));
      test_tables();
      finish();
    end
  end

  initial begin
    wait (begun);
    if (test == "restart") begin
      void'($urandom(seed));
      test_restart();
      finish();
    end
  end

  initial begin
    wait (begun);
    if (test == "run_end") begin
      void'($urandom(seed));
      test_run_end();
      finish();
    end
  end

  initial begin
    wait (begun);
    if (test == "streams") begin
      void'($urandom(seed));
      test_streams();
      finish();
    end
  end

  initial begin
    wait (begun);
    if (test == "edges") begin
      void'($urandom(seed));
      test_edges();
      finish();
    end
  end

  initial begin
    wait (begun);
    if (test == "errors") begin
      void'($urandom(seed));
      test_errors();
      finish();
    end
  end

  initial begin
    wait (begun);
    if (test == "reset") begin
      void'($urandom(seed));
      test_reset();
      finish();
    end
  end

  initial begin
    wait (begun);
    if (test == "random") begin
      void'($urandom(seed));
      test_random();
      finish();
    end
  end

  initial begin
    wait (begun);
    if (test == "short") begin
      void'($urandom(seed));
      test_short();
      finish();
    end
  end

  // watchdog on simulated time, in case the clock stops
  initial begin
    #1;
    #(1.2 * MAX_CYCLES * period_ns);
    $display("ERROR watchdog: simulation time limit reached at cycle %0d", cycle);
    $display("BENCH FAIL %s: watchdog", test);
    $finish;
  end

endmodule
