package khdr_model_pkg;
  import khdr_pkg::*;

  typedef bit [DATA_WIDTH-1:0] beat_t;
  typedef bit [POINTER_WIDTH-1:0] pointer_t;
  typedef bit [LENGTH_WIDTH-1:0] length_t;
  typedef bit [LABEL_WIDTH-1:0] label_t;
  typedef bit [RING_WIDTH-1:0] frame_t;

  localparam int NEIGHBORS = 1 << NEIGHBOR_WIDTH;
  localparam int RING_STATIONS = NUM_PIPES + 1;
  localparam int HISTORY_DEPTH = 128;
  localparam realtime RING_PERIOD_NS = 10.0;

  // a counter may trail its port event by up to this many cycles
  localparam int COUNTER_LAG_CYCLES = 64;

  // an accepted ingress transfer can wait in the top's skid buffer, uncounted, for a handle, credit or SET
  localparam int SKID_DEPTH = 2;

  // the lookup of a copy lies within this many cycles of its acceptance (header latency limit plus margin)
  localparam int LOOKUP_WINDOW_CYCLES = 12;

  // The ring side of a station sees a core reset from the fourth ring_clk edge after rst_n falls to the
  // sixth after it rises: two edges in the station's reset synchronizer and two in the flops that resample it.
  localparam int STATION_RESET_ASSERT_EDGES = 4;
  localparam int STATION_RESET_RELEASE_EDGES = 6;

  // a core reset this close before a frame arrives can still be seen by its station
  localparam realtime RESET_SEEN_MARGIN_NS = STATION_RESET_RELEASE_EDGES * RING_PERIOD_NS;

  // slack on the times at which a frame reaches its station and its answer leaves it
  localparam realtime ARRIVAL_MARGIN_NS = 1.0;
  localparam realtime DEPARTURE_MARGIN_NS = 10.0;

  // a station out of core reset answers a frame that is alone in the ring within this many ring cycles,
  // once every core reset lies this far back
  localparam int HOLD_LIMIT = 5;
  localparam realtime HOLD_RESET_MARGIN_NS = 100.0;

  typedef enum int {
    EXPECT_BEAT0,
    EXPECT_BEAT1,
    EXPECT_COPY
  } ingress_state_t;

  typedef struct {
    int unsigned packets;
    int unsigned copies;
    int unsigned discards;
    int unsigned frees;
    int unsigned ingress_errors;
    int unsigned sent [NUM_PIPES];
    int unsigned discarded [NUM_PIPES];
    int unsigned mismatches [NUM_PIPES];
    int unsigned finished;
    int unsigned home_frees [NUM_PIPES];
  } counters_t;

  typedef class khdr_copy;

  class khdr_random;
    bit [63:0] state;

    function new(bit [63:0] seed);
      state = seed * 64'h9E3779B97F4A7C15 + 64'h632BE59BD9B4E019;
      if (state == 0)
        state = 64'h1;
    endfunction

    function bit [63:0] next();
      state = state ^ (state >> 12);
      state = state ^ (state << 25);
      state = state ^ (state >> 27);
      return state * 64'h2545F4914F6CDD1D;
    endfunction

    function int unsigned below(int unsigned limit);
      bit [63:0] value;
      if (limit == 0)
        return 0;
      value = next();
      return value[63:32] % limit;
    endfunction

    function int range(int low, int high);
      return low + int'(below(high - low + 1));
    endfunction

    function bit chance(int percent);
      return below(100) < percent;
    endfunction

    function beat_t beat();
      beat_t value;
      for (int word = 0; word < DATA_WIDTH / 64; word++)
        value[word * 64 +: 64] = next();
      return value;
    endfunction
  endclass

  class khdr_packet;
    beat_t beat0 = '0;
    beat_t remaining = '0;
    pointer_t pointer = '0;
    length_t length = '0;
    int copies = 0;
    int finished = 0;
    bit complete = 0;
    longint finished_cycle = -1;
    int serial = 0;
    int home = -1;
  endclass

  class khdr_payload;
    int pipe = 0;
    pointer_t tag = '0;
    int offset = 0;
    int empty = 0;
    byte unsigned bytes[$];
    beat_t beats[$];
    khdr_copy copy = null;
    bit judged = 0;
    bit mismatch = 0;
    longint first_offer = -1;

    function new(int pipe, pointer_t tag, int offset, byte unsigned bytes[$], khdr_random random);
      int total;
      int count;
      this.pipe = pipe;
      this.tag = tag;
      this.offset = offset;
      this.bytes = bytes;
      total = offset + bytes.size();
      count = (total + BEAT_BYTES - 1) / BEAT_BYTES;
      empty = count * BEAT_BYTES - total;
      for (int index = 0; index < count; index++)
        beats.push_back(random.beat());
      for (int position = 0; position < bytes.size(); position++) begin
        int place;
        place = offset + position;
        beats[place / BEAT_BYTES][DATA_WIDTH - 1 - 8 * (place % BEAT_BYTES) -: 8] = bytes[position];
      end
    endfunction

    function int last_beat();
      return beats.size() - 1;
    endfunction
  endclass

  class khdr_copy;
    khdr_packet packet = null;
    int pipe = 0;
    int neighbor = 0;
    bit discard = 0;
    beat_t bitstring = '0;
    longint accepted_cycle = 0;
    realtime accepted_time = 0.0;
    bit label_any = 0;
    label_t labels[$];
    khdr_payload payload = null;
    int beats_out = 0;
    int serial = 0;

    function int payload_beats();
      return (int'(packet.length) + BEAT_BYTES - 1) / BEAT_BYTES;
    endfunction

    function int total_beats();
      return 2 + payload_beats();
    endfunction
  endclass

  class khdr_label;
    bit known = 0;
    label_t values[$];
    bit pending = 0;
    label_t pending_value = '0;
    bit new_seen = 0;

    function bit holds(label_t value);
      foreach (values[index])
        if (values[index] == value)
          return 1;
      return 0;
    endfunction

    function void add(label_t value);
      if (!holds(value))
        values.push_back(value);
    endfunction
  endclass

  class khdr_frame;
    frame_t request = '0;
    int unsigned identity = 0;
    bit may_be_lost = 0;
    bit answered = 0;
    bit lost = 0;
    frame_t answer = '0;
    realtime arrival_time = 0.0;
    realtime answer_time = 0.0;
    longint arrival_ring_cycle = -1;
    longint answer_ring_cycle = -1;
    bit crowded = 0;
    counters_t low;
    int low_resets = 0;
    bit reset_seen = 0;
    int reset_index = -1;
    counters_t before_reset;

    function int hop();
      return request[RING_HOP_MSB:RING_HOP_LSB];
    endfunction

    function bit write();
      return request[RING_WRITE_BIT];
    endfunction

    function bit [1:0] status();
      return request[RING_STATUS_MSB:RING_STATUS_LSB];
    endfunction

    function bit [7:0] address();
      return request[RING_ADDRESS_MSB:RING_ADDRESS_LSB];
    endfunction

    function bit addressed();
      return status() == STATUS_REQUEST && hop() < RING_STATIONS;
    endfunction
  endclass

  function automatic string hex(logic [DATA_WIDTH-1:0] value);
    return $sformatf("%h", value);
  endfunction

  function automatic bit is_known(logic [DATA_WIDTH-1:0] value);
    return ^value !== 1'bx;
  endfunction

  // frame identity travels in the reserved fields, which every station passes unchanged
  function automatic frame_t with_identity(frame_t frame, int unsigned identity);
    frame[56:48] = identity[16:8];
    frame[39:32] = identity[7:0];
    return frame;
  endfunction

  function automatic int unsigned identity_of(frame_t frame);
    return {frame[56:48], frame[39:32]};
  endfunction

  class khdr_model;
    counters_t counters;
    counters_t history [HISTORY_DEPTH];
    longint cycle = 0;
    int resets = 0;
    realtime core_period;

    ingress_state_t state;
    khdr_packet current = null;
    khdr_packet live [pointer_t];
    int packet_serial = 0;
    int copy_serial = 0;

    // home of the next beat 0, once known: with a handle waiting in every home, the top takes them in turn
    int next_home = -1;

    khdr_copy unpaired [NUM_PIPES][$];
    khdr_payload offered [NUM_PIPES][$];
    khdr_copy egress [NUM_PIPES][$];
    int outstanding [NUM_PIPES];
    int unconsumed [NUM_PIPES];
    longint last_busy [NUM_PIPES];

    khdr_label labels [NUM_PIPES][NEIGHBORS];
    khdr_frame pending [$];
    realtime reset_fall [$];
    realtime reset_rise [$];
    bit in_reset = 0;

    longint free_latency_max = 0;

    function new(realtime core_period);
      this.core_period = core_period;
      for (int pipe = 0; pipe < NUM_PIPES; pipe++)
        for (int neighbor = 0; neighbor < NEIGHBORS; neighbor++)
          labels[pipe][neighbor] = new();
      clear();
    endfunction

    function void clear();
      counters = '{default: 0};
      foreach (history[index])
        history[index] = counters;
      state = EXPECT_BEAT0;
      current = null;
      live.delete();
      next_home = -1;
      for (int pipe = 0; pipe < NUM_PIPES; pipe++) begin
        unpaired[pipe].delete();
        offered[pipe].delete();
        egress[pipe].delete();
        outstanding[pipe] = 0;
        unconsumed[pipe] = 0;
        last_busy[pipe] = cycle;
      end
    endfunction

    // reset

    function void core_reset(realtime now);
      foreach (pending[index])
        if (!pending[index].reset_seen) begin
          pending[index].reset_seen = 1;
          pending[index].reset_index = reset_fall.size();
          pending[index].before_reset = counters;
        end
      reset_fall.push_back(now);
      in_reset = 1;
      resets++;
      clear();
    endfunction

    function void core_release(realtime now);
      if (reset_rise.size() < reset_fall.size())
        reset_rise.push_back(now);
      in_reset = 0;
    endfunction

    function bit reset_near(realtime from, realtime to, realtime margin = RESET_SEEN_MARGIN_NS);
      foreach (reset_fall[index]) begin
        realtime rise;
        rise = index < reset_rise.size() ? reset_rise[index] : to;
        if (reset_fall[index] <= to && rise >= from - margin)
          return 1;
      end
      return 0;
    endfunction

    // status 2 is owed when the reset was in force as the frame reached its station, or overlapped the
    // access and began five ring cycles or more before the answer left
    function bit reset_required(realtime reached, realtime left);
      foreach (reset_fall[index]) begin
        realtime rise;
        realtime latest;
        rise = index < reset_rise.size() ? reset_rise[index] : left;
        latest = left - (STATION_RESET_ASSERT_EDGES + 1) * RING_PERIOD_NS - DEPARTURE_MARGIN_NS;
        if (latest < reached - ARRIVAL_MARGIN_NS)
          latest = reached - ARRIVAL_MARGIN_NS;
        if (rise >= reached + ARRIVAL_MARGIN_NS && reset_fall[index] <= latest)
          return 1;
      end
      return 0;
    endfunction

    function void end_cycle();
      history[cycle % HISTORY_DEPTH] = counters;
      for (int pipe = 0; pipe < NUM_PIPES; pipe++)
        if (outstanding[pipe] > 0)
          last_busy[pipe] = cycle;
      cycle++;
    endfunction

    // ingress

    function khdr_copy ingress(bit [1:0] kind, beat_t data, int pipe, int neighbor, bit last,
                               pointer_t pointer, length_t length, realtime now, output string error);
      khdr_copy copy;
      error = "";
      copy = null;
      case (state)
        EXPECT_BEAT0:
          if (kind == KIND_BEAT0) begin
            if (live.exists(pointer)) begin
              error = $sformatf("testbench reused live pointer %h", pointer);
              return null;
            end
            current = new();
            current.beat0 = data;
            current.pointer = pointer;
            current.length = length;
            current.serial = packet_serial++;
            live[pointer] = current;
            current.home = next_home;
            if (next_home >= 0)
              next_home = (next_home + 1) % NUM_PIPES;
            counters.packets++;
            state = EXPECT_BEAT1;
          end else
            counters.ingress_errors++;
        EXPECT_BEAT1:
          if (kind == KIND_BEAT1) begin
            current.remaining = data;
            state = EXPECT_COPY;
          end else
            counters.ingress_errors++;
        default:
          if (kind == KIND_COPY) begin
            copy = new();
            copy.packet = current;
            copy.pipe = pipe;
            copy.neighbor = neighbor;
            copy.bitstring = current.remaining & data;
            copy.discard = copy.bitstring == 0;
            copy.accepted_cycle = cycle;
            copy.accepted_time = now;
            copy.serial = copy_serial++;
            current.remaining = current.remaining & ~data;
            current.copies++;
            counters.copies++;
            if (copy.discard)
              counters.discards++;
            else begin
              label_choices(copy);
              egress[pipe].push_back(copy);
            end
            outstanding[pipe]++;
            unpaired[pipe].push_back(copy);
            pair(pipe);
            if (last) begin
              current.complete = 1;
              current = null;
              state = EXPECT_BEAT0;
            end
          end else
            counters.ingress_errors++;
      endcase
      return copy;
    endfunction

    // payloads

    function void offer(khdr_payload payload);
      offered[payload.pipe].push_back(payload);
      unconsumed[payload.pipe]++;
      pair(payload.pipe);
    endfunction

    function void pair(int pipe);
      while (offered[pipe].size() != 0 && unpaired[pipe].size() != 0) begin
        khdr_payload payload;
        khdr_copy copy;
        payload = offered[pipe].pop_front();
        copy = unpaired[pipe][0];
        payload.judged = 1;
        if (payload.tag == copy.packet.pointer) begin
          payload.copy = copy;
          copy.payload = payload;
          void'(unpaired[pipe].pop_front());
        end else
          payload.mismatch = 1;
      end
    endfunction

    function string payload_taken(khdr_payload payload, int index);
      int pipe;
      pipe = payload.pipe;
      if (outstanding[pipe] == 0 && cycle - last_busy[pipe] > 4)
        return $sformatf("pay%0d_ready accepted a beat while the copy queue was empty", pipe);
      if (!payload.judged)
        return $sformatf("pay%0d consumed payload tag %h before a copy for it was accepted", pipe, payload.tag);
      if (index != payload.last_beat())
        return "";
      unconsumed[pipe]--;
      if (payload.mismatch)
        counters.mismatches[pipe]++;
      else if (payload.copy.discard) begin
        counters.discarded[pipe]++;
        finish(payload.copy);
      end
      return "";
    endfunction

    function void finish(khdr_copy copy);
      khdr_packet packet;
      packet = copy.packet;
      packet.finished++;
      outstanding[copy.pipe]--;
      if (packet.complete && packet.finished == packet.copies) begin
        packet.finished_cycle = cycle;
        counters.finished++;
      end
    endfunction

    // egress

    function void label_choices(khdr_copy copy);
      khdr_label label;
      label = labels[copy.pipe][copy.neighbor];
      copy.label_any = !label.known;
      copy.labels = label.values;
      if (label.pending)
        copy.labels.push_back(label.pending_value);
    endfunction

    function string check_label(khdr_copy copy, logic [LABEL_WIDTH-1:0] got);
      khdr_label label;
      bit found;
      if (copy.label_any)
        return "";
      if (^got === 1'bx)
        return $sformatf("label of neighbor %0d is unknown (%h)", copy.neighbor, got);
      found = 0;
      foreach (copy.labels[index])
        if (copy.labels[index] == got)
          found = 1;
      if (!found) begin
        string choices;
        choices = "";
        foreach (copy.labels[index])
          choices = {choices, $sformatf(" %h", copy.labels[index])};
        return $sformatf("label of neighbor %0d expected%s got %h", copy.neighbor, choices, got);
      end
      label = labels[copy.pipe][copy.neighbor];
      if (label.pending) begin
        if (got == label.pending_value && !label.holds(got))
          label.new_seen = 1;
        else if (label.new_seen && got != label.pending_value)
          return $sformatf("label of neighbor %0d went back to %h after the new label %h had been used",
                           copy.neighbor, got, label.pending_value);
      end
      return "";
    endfunction

    function string egress_beat(int pipe, logic [DATA_WIDTH-1:0] data, logic sop, logic eop, logic [EMPTY_WIDTH-1:0] empty);
      khdr_copy copy;
      int index;
      int last;
      beat_t expected;
      beat_t mask;
      bit [EMPTY_WIDTH-1:0] expected_empty;
      string where;
      if (egress[pipe].size() == 0)
        return $sformatf("egr%0d beat with no copy queued: sop %b eop %b data %h", pipe, sop, eop, data);
      copy = egress[pipe][0];
      index = copy.beats_out;
      last = copy.total_beats() - 1;
      where = $sformatf("egr%0d copy of pointer %h beat %0d of %0d", pipe, copy.packet.pointer, index + 1, last + 1);
      mask = '1;
      expected_empty = 0;
      if (index == 0) begin
        string label_error;
        expected = copy.packet.beat0;
        mask[DATA_WIDTH-1:LABEL_LSB] = '0;
        label_error = check_label(copy, data[DATA_WIDTH-1:LABEL_LSB]);
        if (label_error != "")
          return {where, ": ", label_error};
      end else if (index == 1)
        expected = copy.bitstring;
      else begin
        int first;
        int valid;
        if (copy.payload == null)
          return {where, ": payload beat sent before the payload was offered"};
        first = (index - 2) * BEAT_BYTES;
        valid = int'(copy.packet.length) - first;
        if (valid > BEAT_BYTES)
          valid = BEAT_BYTES;
        expected = '0;
        for (int position = 0; position < valid; position++)
          expected[DATA_WIDTH - 1 - 8 * position -: 8] = copy.payload.bytes[first + position];
        if (index == last)
          expected_empty = BEAT_BYTES - valid;
      end
      if (sop !== (index == 0))
        return $sformatf("%s: sop expected %b got %b", where, index == 0, sop);
      if (eop !== (index == last))
        return $sformatf("%s: eop expected %b got %b", where, index == last, eop);
      if (empty !== expected_empty)
        return $sformatf("%s: empty expected %0d got %0d", where, expected_empty, empty);
      if (((data ^ expected) & mask) !== '0)
        return $sformatf("%s: data expected %h got %h (mask %h)", where, expected, data, mask);
      copy.beats_out++;
      if (index == last) begin
        void'(egress[pipe].pop_front());
        counters.sent[pipe]++;
        finish(copy);
      end
      return "";
    endfunction

    // frees

    function string free(pointer_t pointer, length_t length, output longint latency);
      khdr_packet packet;
      latency = 0;
      if (!live.exists(pointer))
        return $sformatf("free_pointer %h is not a live packet (freed twice, dropped by reset or never sent)", pointer);
      packet = live[pointer];
      if (!packet.complete || packet.finished != packet.copies)
        return $sformatf("free_pointer %h freed with %0d of %0d copies finished%s", pointer, packet.finished,
                         packet.copies, packet.complete ? "" : " and its last copy not yet accepted");
      if (length != packet.length)
        return $sformatf("free_length of pointer %h expected %0d got %0d", pointer, packet.length, length);
      latency = cycle - packet.finished_cycle;
      if (latency > free_latency_max)
        free_latency_max = latency;
      live.delete(pointer);
      counters.frees++;
      if (packet.home >= 0)
        counters.home_frees[packet.home]++;
      return "";
    endfunction

    function bit quiescent();
      if (state != EXPECT_BEAT0 || live.size() != 0)
        return 0;
      for (int pipe = 0; pipe < NUM_PIPES; pipe++)
        if (outstanding[pipe] != 0 || unconsumed[pipe] != 0 || egress[pipe].size() != 0)
          return 0;
      return 1;
    endfunction

    function string summary();
      string text;
      text = $sformatf("%0d live packets", live.size());
      for (int pipe = 0; pipe < NUM_PIPES; pipe++)
        if (outstanding[pipe] != 0 || unconsumed[pipe] != 0)
          text = {text, $sformatf(", pipe %0d: %0d copies open, %0d to send, %0d payloads unconsumed",
                                  pipe, outstanding[pipe], egress[pipe].size(), unconsumed[pipe])};
      foreach (live[pointer]) begin
        text = {text, $sformatf(", first live pointer %h with %0d of %0d copies finished", pointer,
                                live[pointer].finished, live[pointer].copies)};
        break;
      end
      return text;
    endfunction

    // register ring

    function void ring_sent(khdr_frame frame, realtime now);
      frame.low = history[(cycle + HISTORY_DEPTH - COUNTER_LAG_CYCLES) % HISTORY_DEPTH];
      frame.low_resets = resets;
      if (cycle < COUNTER_LAG_CYCLES)
        frame.low = '{default: 0};
      frame.arrival_time = now;
      foreach (pending[index]) begin
        pending[index].crowded = 1;
        frame.crowded = 1;
      end
      pending.push_back(frame);
      if (frame.addressed() && frame.write() && frame.hop() >= 1 && frame.address() <= PART_REG_LABEL_LAST)
        label_write_opened(frame.hop() - 1, frame.address(), frame.request[LABEL_WIDTH-1:0], now);
    endfunction

    function void label_write_opened(int pipe, int neighbor, label_t value, realtime now);
      khdr_label label;
      label = labels[pipe][neighbor];
      label.pending = 1;
      label.pending_value = value;
      label.new_seen = 0;
      for (int index = 0; index < egress[pipe].size(); index++) begin
        khdr_copy copy;
        copy = egress[pipe][index];
        if (copy.neighbor == neighbor && copy.beats_out == 0 &&
            copy.accepted_time >= now - LOOKUP_WINDOW_CYCLES * core_period)
          copy.labels.push_back(value);
      end
    endfunction

    function void label_write_closed(khdr_frame frame, bit done);
      khdr_label label;
      label_t value;
      if (!(frame.addressed() && frame.write() && frame.hop() >= 1 && frame.address() <= PART_REG_LABEL_LAST))
        return;
      label = labels[frame.hop() - 1][frame.address()];
      value = frame.request[LABEL_WIDTH-1:0];
      label.pending = 0;
      label.new_seen = 0;
      if (done) begin
        label.known = 1;
        label.values.delete();
        label.values.push_back(value);
      end else if (label.known)
        label.add(value);
    endfunction

    function void retire(khdr_frame frame);
      foreach (pending[index])
        if (pending[index] == frame) begin
          pending.delete(index);
          break;
        end
    endfunction

    function void ring_lost(khdr_frame frame);
      frame.lost = 1;
      label_write_closed(frame, 0);
      retire(frame);
    endfunction

    function int unsigned counter_of(counters_t values, int station, bit [7:0] address);
      if (station == 0)
        case (address)
          TOP_REG_PACKETS: return values.packets;
          TOP_REG_COPIES: return values.copies;
          TOP_REG_DISCARDS: return values.discards;
          TOP_REG_FREES: return values.frees;
          default: return values.ingress_errors;
        endcase
      case (address)
        PART_REG_SENT: return values.sent[station - 1];
        PART_REG_DISCARDED: return values.discarded[station - 1];
        PART_REG_MISMATCHES: return values.mismatches[station - 1];
        default: return values.finished;
      endcase
    endfunction

    function string check_counter(khdr_frame frame, int station, bit [7:0] address, bit [31:0] got);
      int unsigned low;
      int unsigned high;
      int unsigned prior;
      string name;
      name = station == 0 ? $sformatf("top register %h", address) : $sformatf("pipe %0d register %h", station - 1, address);
      high = counter_of(counters, station, address);
      low = counter_of(frame.low, station, address);

      // the home's frees cannot be seen at a port, so only the packets already finished bound them
      if (station != 0 && address == PART_REG_FREES)
        low = 0;
      if (station == 0 && address != TOP_REG_FREES)
        low = low > SKID_DEPTH ? low - SKID_DEPTH : 0;
      if (frame.low_resets == resets) begin
        if (got < low || got > high)
          return $sformatf("%s read %0d, expected %0d to %0d", name, got, low, high);
        return "";
      end

      // Across a core reset the read returns the count from before the reset, or a cleared count only if
      // the frame reached its station after the station had stopped seeing the reset. A copy can still
      // leave egress in the edges before the reset takes effect, which the model no longer counts.
      prior = counter_of(frame.before_reset, station, address);
      if (station != 0 && address == PART_REG_SENT)
        prior++;
      if (got >= low && got <= prior)
        return "";
      if (got <= high && reached_after_reset(frame, station))
        return "";
      return $sformatf("%s read %0d across a core reset, expected %0d to %0d from before it%s", name, got, low,
                       prior, reached_after_reset(frame, station) ? $sformatf(" or 0 to %0d", high) : "");
    endfunction

    function bit reached_after_reset(khdr_frame frame, int station);
      if (frame.reset_index < 0 || frame.reset_index >= reset_rise.size())
        return 0;
      return frame.arrival_time + station * RING_PERIOD_NS >
             reset_rise[frame.reset_index] + (STATION_RESET_RELEASE_EDGES - 1) * RING_PERIOD_NS;
    endfunction

    // answer check for one frame; latency is in ring cycles from arrival at ring_i to departure at ring_o
    function string ring_answer(khdr_frame frame, logic [RING_WIDTH-1:0] answer, realtime now, int latency, bit alone);
      frame_t request;
      frame_t expected;
      int station;
      bit [1:0] status;
      bit [31:0] data;
      bit [7:0] address;
      bit reset_window;
      request = frame.request;
      frame.answered = 1;
      frame.answer = answer;
      retire(frame);
      if (^answer === 1'bx)
        return $sformatf("ring_o_data unknown: %h", answer);
      if (!frame.addressed()) begin
        expected = request;
        if (frame.status() == STATUS_REQUEST)
          expected[RING_HOP_MSB:RING_HOP_LSB] = frame.hop() - RING_STATIONS;
        if (answer !== expected)
          return $sformatf("passed frame expected %h got %h", expected, answer);
        if (alone && latency != RING_STATIONS)
          return $sformatf("passed frame %h took %0d ring cycles, expected %0d", request, latency, RING_STATIONS);
        return "";
      end

      station = frame.hop();
      address = frame.address();
      status = answer[RING_STATUS_MSB:RING_STATUS_LSB];
      data = answer[RING_DATA_MSB:RING_DATA_LSB];
      expected = request;
      expected[RING_HOP_MSB:RING_HOP_LSB] = 0;
      expected[RING_STATUS_MSB:RING_STATUS_LSB] = status;
      expected[RING_DATA_MSB:RING_DATA_LSB] = data;
      if (answer !== expected)
        return $sformatf("answer to %h changed a field other than status and data: %h", request, answer);
      if ((frame.write() || status == STATUS_ADDRESS_ERROR) && data != request[RING_DATA_MSB:RING_DATA_LSB])
        return $sformatf("answer %h to write or bad address %h changed the data field", answer, request);
      if (status == STATUS_REQUEST)
        return $sformatf("frame %h for station %0d came back unanswered: %h", request, station, answer);

      reset_window = reset_near(frame.arrival_time, now);
      if (!frame.crowded && !frame.may_be_lost && latency > RING_STATIONS + HOLD_LIMIT &&
          !reset_near(frame.arrival_time, now, HOLD_RESET_MARGIN_NS))
        return $sformatf("access %h was held %0d ring cycles at its station, limit %0d", request,
                         latency - RING_STATIONS, HOLD_LIMIT);
      if (status != STATUS_RESET_ERROR &&
          reset_required(frame.arrival_time + station * RING_PERIOD_NS, now - (RING_STATIONS - station) * RING_PERIOD_NS))
        return $sformatf("access %h overlapped by a core reset answered with status %0d, expected 2", request, status);
      if (status == STATUS_RESET_ERROR) begin
        if (!reset_window)
          return $sformatf("frame %h answered with reset error but no core reset was near", request);
        label_write_closed(frame, 0);
        return "";
      end

      // address map
      if (station == 0) begin
        if (frame.write() || (address > TOP_REG_ID && address != TOP_REG_REVISION)) begin
          if (status != STATUS_ADDRESS_ERROR)
            return $sformatf("top station access %h expected status 3 got %0d", request, status);
          return "";
        end
      end else if ((address > PART_REG_FREES && address != PART_REG_REVISION) ||
                   (frame.write() && address > PART_REG_LABEL_LAST)) begin
        if (status != STATUS_ADDRESS_ERROR)
          return $sformatf("pipe %0d station access %h expected status 3 got %0d", station - 1, request, status);
        return "";
      end
      if (status != STATUS_DONE)
        return $sformatf("access %h expected status 1 got %0d", request, status);

      if (station == 0 && address == TOP_REG_ID) begin
        if (data != TOP_ID_VALUE)
          return $sformatf("ID read %h expected %h", data, TOP_ID_VALUE);
        return "";
      end
      if (address == (station == 0 ? TOP_REG_REVISION : PART_REG_REVISION)) begin
        if (data != REVISION_VALUE)
          return $sformatf("%s REVISION read %h expected %h", station == 0 ? "top" : $sformatf("pipe %0d", station - 1),
                           data, REVISION_VALUE);
        return "";
      end
      if (station != 0 && address <= PART_REG_LABEL_LAST) begin
        khdr_label label;
        label = labels[station - 1][address];
        if (frame.write()) begin
          label_write_closed(frame, 1);
          return "";
        end
        if (data[31:LABEL_WIDTH] != 0)
          return $sformatf("label read %h of pipe %0d neighbor %0d has bits 31:28 set", data, station - 1, address);
        if (label.known && !label.holds(data[LABEL_WIDTH-1:0]) &&
            !(label.pending && label.pending_value == data[LABEL_WIDTH-1:0]))
          return $sformatf("label read of pipe %0d neighbor %0d expected %h got %h", station - 1, address,
                           label.values[0], data[LABEL_WIDTH-1:0]);
        if (label.known && !label.pending) begin
          label.values.delete();
          label.values.push_back(data[LABEL_WIDTH-1:0]);
        end
        return "";
      end
      return check_counter(frame, station, address, data);
    endfunction

    // counters at rest

    function string check_counter_exact(int station, bit [7:0] address, bit [31:0] got);
      int unsigned expected;
      expected = counter_of(counters, station, address);
      if (got != expected)
        return $sformatf("%s register %h read %0d at rest, expected %0d",
                         station == 0 ? "top" : $sformatf("pipe %0d", station - 1), address, got, expected);
      return "";
    endfunction
  endclass

endpackage
