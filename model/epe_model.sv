package epe_model_pkg;

  localparam int CHANNELS = 4;
  localparam int LANES = 16;
  localparam int TAPS = 8;
  localparam int SPAN = 32 * TAPS;
  localparam int GROUP = (TAPS + 1) / 2;
  localparam int LAST_PLACEMENT = 735;
  localparam int SHORTEST_PULSE = 8;
  localparam int DESCRIPTORS = 512;
  localparam int SHAPES = 256;
  localparam int LATENCY = 10;
  localparam int ERROR_DELAY = 2;
  localparam int HISTORY = 16;
  localparam longint NEVER = 64'h7fff_ffff_ffff_ffff;

  localparam int TAG_SAMPLES = 0;
  localparam int TAG_HEADER = 1;
  localparam int TAG_PAYLOAD = 2;
  localparam int TAG_RESERVED = 3;

  localparam int OP_DESC_WR = 1;
  localparam int OP_SHAPE_WR = 2;
  localparam int OP_START = 3;
  localparam int OP_STOP = 4;

  typedef enum int {IDLE, FIRST, RUNNING, FLUSH} kind_t;
  typedef enum int {CLOSED, DESCRIPTOR_PACKET, SHAPE_PACKET} packet_t;

  class epe_channel_model;

    // tables
    bit [15:0] descriptor [DESCRIPTORS];
    bit        descriptor_loaded [DESCRIPTORS];
    int        descriptor_reads [DESCRIPTORS];
    bit [63:0] shape [SHAPES];
    bit        shape_loaded [SHAPES];
    int        shape_reads [SHAPES];
    int        unloaded_reads;

    // run state
    bit level;
    int index;
    int last;
    bit last_valid;
    int carry [LANES];
    int since;

    // statistics of the latest shaped word
    int transitions;
    bit short_pulse;
    int kept;
    int placement [2];

    function new();
      for (int i = 0; i < DESCRIPTORS; i++) begin
        descriptor[i] = '0;
        descriptor_loaded[i] = 1'b0;
        descriptor_reads[i] = 0;
      end
      for (int i = 0; i < SHAPES; i++) begin
        shape[i] = '0;
        shape_loaded[i] = 1'b0;
        shape_reads[i] = 0;
      end
      unloaded_reads = 0;
      transitions = 0;
      short_pulse = 1'b0;
      kept = 0;
      placement[0] = 0;
      placement[1] = 0;
      clear();
    endfunction

    function void clear();
      level = 1'b0;
      index = 0;
      last = 0;
      last_valid = 1'b0;
      since = SHORTEST_PULSE;
      for (int i = 0; i < LANES; i++)
        carry[i] = 0;
    endfunction

    // an idle word is 16 samples without a transition
    function void pass_idle();
      since = SHORTEST_PULSE;
    endfunction

    function void write_descriptor(int number, bit [15:0] value);
      descriptor[number] = value;
      descriptor_loaded[number] = 1'b1;
    endfunction

    function void write_shape(int address, bit [63:0] value);
      shape[address] = value;
      shape_loaded[address] = 1'b1;
    endfunction

    function void clear_reads();
      for (int i = 0; i < DESCRIPTORS; i++)
        descriptor_reads[i] = 0;
      for (int i = 0; i < SHAPES; i++)
        shape_reads[i] = 0;
    endfunction

    function bit [127:0] idle_word();
      bit [127:0] data;
      for (int i = 0; i < LANES; i++)
        data[8*i +: 8] = 8'(carry[i]);
      return data;
    endfunction

    function void shape_word(bit [15:0] marker, bit first, output bit [127:0] data, output bit rule_error);
      int lanes [LANES];
      int base [32];
      bit previous;

      if (first) begin
        index = 0;
        last_valid = 1'b0;
      end

      // transitions against the marker level, and samples since the latest one
      transitions = 0;
      short_pulse = 1'b0;
      previous = level;
      for (int l = 0; l < LANES; l++) begin
        if (marker[l] != previous) begin
          lanes[transitions] = l;
          transitions++;
          if (since < SHORTEST_PULSE)
            short_pulse = 1'b1;
          since = 0;
        end
        if (since < SHORTEST_PULSE)
          since++;
        previous = marker[l];
      end
      if (transitions == 0)
        kept = 0;
      else if (transitions % 2 == 0)
        kept = 2;
      else
        kept = 1;
      rule_error = transitions > 2 || short_pulse;
      level = marker[LANES - 1];

      // base from the carry
      for (int i = 0; i < 32; i++)
        base[i] = carry[i < LANES ? i : LANES - 1];

      for (int e = 0; e < kept; e++) begin
        int lane;
        bit rise;
        int number;
        bit [15:0] entry;
        int time_of_edge;
        int placed;
        int start;
        int address;

        lane = lanes[e];
        rise = marker[lane];
        number = (index + e) % DESCRIPTORS;
        entry = descriptor[number];
        if (!descriptor_loaded[number])
          unloaded_reads++;
        descriptor_reads[number]++;

        // placement
        time_of_edge = (lane + int'(entry[7:5])) * 32 + int'(entry[4:0]);
        if (e == 0) begin
          placed = time_of_edge;
          if (last_valid && last + SPAN > placed)
            placed = last + SPAN;
        end else begin
          placed = time_of_edge;
          if (placement[0] + SPAN > placed)
            placed = placement[0] + SPAN;
          if (placed > LAST_PLACEMENT)
            placed = LAST_PLACEMENT;
        end
        placement[e] = placed;

        // window and merge
        start = placed / 32;
        address = int'(entry[10:8]) * 32 + placed % 32;
        if (!shape_loaded[address])
          unloaded_reads++;
        shape_reads[address]++;
        for (int i = 0; i < 32; i++) begin
          int window;
          if (i < start)
            window = 0;
          else if (i < start + TAPS)
            window = int'(shape[address][8*(i - start) +: 8]);
          else
            window = 255;
          if (rise) begin
            if (window > base[i])
              base[i] = window;
          end else begin
            window = 255 - window;
            if (window < base[i])
              base[i] = window;
          end
        end
      end

      index = (index + kept) % DESCRIPTORS;
      if (kept > 0) begin
        last = placement[kept - 1] - 512;
        last_valid = 1'b1;
      end else if (last_valid) begin
        last = last - 512;
        if (last < -512)
          last = -512;
      end

      for (int i = 0; i < LANES; i++) begin
        data[8*i +: 8] = 8'(base[i]);
        carry[i] = base[LANES + i];
      end
    endfunction

  endclass

  class epe_model;

    epe_channel_model channel [CHANNELS];

    // run control, the kind of the word that comes next
    kind_t kind [CHANNELS];
    kind_t word_kind [CHANNELS];

    // packet decoding per stream
    packet_t packet [CHANNELS];
    int packet_start [CHANNELS];
    int packet_count [CHANNELS];
    bit [15:0] group [CHANNELS][GROUP];
    int group_fill [CHANNELS];

    // word history, indexed by edge number
    longint edges;
    bit low [HISTORY];
    bit [127:0] shaped [HISTORY][CHANNELS];
    bit shaped_run [HISTORY][CHANNELS];
    longint first_low_edge;
    longint packet_error_edge [CHANNELS];
    longint rule_error_edge [CHANNELS];
    longint earlier_packet_error_edge [CHANNELS];
    longint earlier_rule_error_edge [CHANNELS];

    // what the latest word did
    bit packet_error [CHANNELS];
    bit rule_error [CHANNELS];
    bit [3:0] start_mask;
    bit [3:0] stop_mask;
    int packet_errors [CHANNELS];
    int rule_errors [CHANNELS];
    int table_writes [CHANNELS];

    function new();
      for (int c = 0; c < CHANNELS; c++) begin
        channel[c] = new();
        packet_errors[c] = 0;
        rule_errors[c] = 0;
        table_writes[c] = 0;
      end
      for (int h = 0; h < HISTORY; h++) begin
        low[h] = 1'b0;
        for (int c = 0; c < CHANNELS; c++) begin
          shaped[h][c] = '0;
          shaped_run[h][c] = 1'b0;
        end
      end
      for (int c = 0; c < CHANNELS; c++) begin
        earlier_packet_error_edge[c] = NEVER;
        earlier_rule_error_edge[c] = NEVER;
      end
      edges = 0;
      first_low_edge = NEVER;
      start_mask = '0;
      stop_mask = '0;
      reset_state();
    endfunction

    function void reset_state();
      for (int c = 0; c < CHANNELS; c++) begin
        channel[c].clear();
        kind[c] = IDLE;
        word_kind[c] = IDLE;
        packet[c] = CLOSED;
        packet_start[c] = 0;
        packet_count[c] = 0;
        group_fill[c] = 0;
        for (int g = 0; g < GROUP; g++)
          group[c][g] = '0;
        packet_error_edge[c] = NEVER;
        rule_error_edge[c] = NEVER;
        packet_error[c] = 1'b0;
        rule_error[c] = 1'b0;
      end
    endfunction

    function bit live(int c);
      return kind[c] == FIRST || kind[c] == RUNNING;
    endfunction

    function void flag_packet_error(int c);
      packet_error[c] = 1'b1;
      packet_errors[c]++;
      if (packet_error_edge[c] == NEVER)
        packet_error_edge[c] = edges;
    endfunction

    function void close_packet(int c);
      if (packet[c] == SHAPE_PACKET && group_fill[c] != 0)
        flag_packet_error(c);
      packet[c] = CLOSED;
      group_fill[c] = 0;
    endfunction

    function void take_payload(int c, bit [15:0] value);
      if (packet[c] == DESCRIPTOR_PACKET) begin
        channel[c].write_descriptor((packet_start[c] + packet_count[c]) % DESCRIPTORS, value);
        packet_count[c]++;
        table_writes[c]++;
      end else begin
        group[c][group_fill[c]] = value;
        group_fill[c]++;
        if (group_fill[c] == GROUP) begin
          bit [63:0] entry;
          entry = '0;
          for (int g = 0; g < GROUP; g++)
            entry[16*g +: 16] = group[c][g];
          if (8 * TAPS < 64)
            entry = entry & ((64'd1 << (8 * TAPS)) - 64'd1);
          channel[c].write_shape((packet_start[c] + packet_count[c]) % SHAPES, entry);
          packet_count[c]++;
          group_fill[c] = 0;
          table_writes[c]++;
        end
      end
    endfunction

    // one word, sampled on one rising edge of clk
    function void step(bit rst_n, bit [63:0] mk_data, bit [7:0] mk_tag);
      int slot;

      edges++;
      slot = int'(edges % HISTORY);
      low[slot] = !rst_n;
      start_mask = '0;
      stop_mask = '0;

      if (!rst_n) begin
        if (first_low_edge == NEVER)
          first_low_edge = edges;
        for (int c = 0; c < CHANNELS; c++) begin
          earlier_packet_error_edge[c] = packet_error_edge[c];
          earlier_rule_error_edge[c] = rule_error_edge[c];
        end
        reset_state();
        for (int c = 0; c < CHANNELS; c++) begin
          shaped[slot][c] = '0;
          shaped_run[slot][c] = 1'b0;
        end
        return;
      end

      for (int c = 0; c < CHANNELS; c++) begin
        word_kind[c] = kind[c];
        packet_error[c] = 1'b0;
        rule_error[c] = 1'b0;
      end

      // packet decoding per stream
      for (int c = 0; c < CHANNELS; c++) begin
        int tag;
        bit [15:0] word;
        bit run_word;
        tag = int'(mk_tag[2*c +: 2]);
        word = mk_data[16*c +: 16];
        run_word = word_kind[c] != IDLE;
        case (tag)
          TAG_SAMPLES:
            close_packet(c);
          TAG_HEADER: begin
            close_packet(c);
            case (int'(word[15:12]))
              OP_DESC_WR, OP_SHAPE_WR: begin
                if (run_word) begin
                  flag_packet_error(c);
                end else begin
                  packet[c] = word[15:12] == 4'(OP_DESC_WR) ? DESCRIPTOR_PACKET : SHAPE_PACKET;
                  packet_start[c] = word[15:12] == 4'(OP_DESC_WR) ? int'(word[8:0]) : int'(word[7:0]);
                  packet_count[c] = 0;
                  group_fill[c] = 0;
                end
              end
              OP_START:
                start_mask |= word[3:0];
              OP_STOP:
                stop_mask |= word[3:0];
              default:
                flag_packet_error(c);
            endcase
          end
          TAG_PAYLOAD: begin
            if (run_word) begin
              flag_packet_error(c);
              packet[c] = CLOSED;
              group_fill[c] = 0;
            end else if (packet[c] == CLOSED) begin
              flag_packet_error(c);
            end else begin
              take_payload(c, word);
            end
          end
          default: begin
            close_packet(c);
            flag_packet_error(c);
          end
        endcase
      end

      // shaping, or the settled carry while idle
      for (int c = 0; c < CHANNELS; c++) begin
        if (word_kind[c] == IDLE) begin
          shaped[slot][c] = channel[c].idle_word();
          shaped_run[slot][c] = 1'b0;
          channel[c].pass_idle();
        end else begin
          bit [15:0] marker;
          bit [127:0] data;
          bit broken;
          if (int'(mk_tag[2*c +: 2]) == TAG_SAMPLES && word_kind[c] != FLUSH)
            marker = mk_data[16*c +: 16];
          else
            marker = {LANES{channel[c].level}};
          channel[c].shape_word(marker, word_kind[c] == FIRST, data, broken);
          shaped[slot][c] = data;
          shaped_run[slot][c] = 1'b1;
          if (broken) begin
            rule_error[c] = 1'b1;
            rule_errors[c]++;
            if (rule_error_edge[c] == NEVER)
              rule_error_edge[c] = edges;
          end
        end
      end

      // word kinds for the next word
      for (int c = 0; c < CHANNELS; c++) begin
        bit was_live;
        was_live = live(c);
        if (stop_mask[c])
          kind[c] = was_live ? FLUSH : IDLE;
        else if (start_mask[c])
          kind[c] = was_live ? RUNNING : FIRST;
        else
          kind[c] = was_live ? RUNNING : IDLE;
      end
    endfunction

    function bit low_at(longint number);
      if (number < 1 || number > edges || edges - number >= HISTORY)
        return 1'b0;
      return low[int'(number % HISTORY)];
    endfunction

    // outputs after the latest edge, not judged where the interface leaves them open
    function void expected(output bit judged, output bit [511:0] data, output bit [3:0] run, output bit [3:0] error);
      longint j;
      bit zero;
      j = edges;
      data = '0;
      run = '0;
      error = '0;
      judged = first_low_edge <= j - 2 && !(low_at(j - 1) && !low_at(j - 2));
      if (!judged)
        return;
      zero = 1'b0;
      for (longint i = j - (LATENCY - 1); i <= j - 2; i++)
        if (low_at(i))
          zero = 1'b1;
      if (!zero) begin
        int slot;
        slot = int'((j - (LATENCY - 1)) % HISTORY);
        for (int c = 0; c < CHANNELS; c++) begin
          data[128*c +: 128] = shaped[slot][c];
          run[c] = shaped_run[slot][c];
        end
      end
      // the errors of earlier words stay on sh_err until the second edge of a reset
      for (int c = 0; c < CHANNELS; c++)
        if (low_at(j) || low_at(j - 1))
          error[c] = earlier_packet_error_edge[c] <= j - ERROR_DELAY || earlier_rule_error_edge[c] <= j - (LATENCY - 1);
        else
          error[c] = packet_error_edge[c] <= j - ERROR_DELAY || rule_error_edge[c] <= j - (LATENCY - 1);
    endfunction

  endclass

endpackage
