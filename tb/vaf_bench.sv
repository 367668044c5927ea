// Testbench classes: random source, L2 slave and return scoreboard

package vaf_bench;

  import vaf_model::*;

  // xorshift64*, so that every simulator draws the same sequence
  class random_source;
    logic [63:0] state;

    function new(longint seed);
      reseed(seed);
    endfunction

    function void reseed(longint seed);
      state = mix(64'(seed) ^ 64'h5DEECE66D);
      if (state == 64'd0) state = 64'd1;
    endfunction

    function logic [63:0] next();
      state ^= state >> 12;
      state ^= state << 25;
      state ^= state >> 27;
      return state * 64'h2545F4914F6CDD1D;
    endfunction

    function int below(int limit);
      if (limit <= 1) return 0;
      return int'(next() % 64'(limit));
    endfunction

    function int range(int low, int high);
      return low + below(high - low + 1);
    endfunction

    function bit chance(int per_mille);
      return below(1000) < per_mille;
    endfunction

    function logic [255:0] wide();
      return {next(), next(), next(), next()};
    endfunction
  endclass

  typedef struct {
    logic [7:0]  id;
    logic [39:0] addr;
    longint      due;
  } read_t;

  // One AR or R transfer, with the cycle of its edge
  typedef struct {
    logic [7:0]  id;
    logic [39:0] addr;
    logic [1:0]  response;
    longint      cycle;
  } transfer_t;

  // AXI read slave: out of order, random delays and gaps, per-sector error responses
  class l2_slave;
    reference_model model;
    random_source   random;

    int  arready_per_mille;
    int  latency_low;
    int  latency_high;
    int  gap_per_mille;
    int  exokay_per_mille;
    bit  in_order;
    bit  hold;
    bit  inject_bad_id;
    bit  bad_id_beside_read;
    logic [1:0] bad_id_response;
    bit  second_read_allowed;

    // extra latency for the next read of a sector
    int  delay_once [logic [34:0]];

    read_t       waiting [$];
    bit          presenting;
    bit          presenting_bad;
    read_t       current;
    logic [1:0]  response;
    logic [255:0] data;

    longint reads;
    longint beats;
    longint slverr_beats;
    longint decerr_beats;
    longint bad_id_beats;
    logic [3:0] error_bits;
    int     reads_of_sector [logic [34:0]];
    transfer_t ar_log [$];
    transfer_t r_log [$];

    function new(reference_model model, random_source random);
      this.model = model;
      this.random = random;
      arready_per_mille = 1000;
      latency_low = 2;
      latency_high = 2;
      gap_per_mille = 0;
      exokay_per_mille = 0;
      in_order = 1'b1;
      hold = 1'b0;
      inject_bad_id = 1'b0;
      bad_id_beside_read = 1'b0;
      bad_id_response = RESP_OKAY;
      second_read_allowed = 1'b0;
      presenting = 1'b0;
      presenting_bad = 1'b0;
      error_bits = 4'd0;
      clear_counts();
    endfunction

    function void clear_counts();
      reads = 0;
      beats = 0;
      slverr_beats = 0;
      decerr_beats = 0;
      bad_id_beats = 0;
      reads_of_sector.delete();
    endfunction

    // rst_n is the AXI reset, so every read in flight is dropped
    function void reset();
      waiting.delete();
      presenting = 1'b0;
      presenting_bad = 1'b0;
    endfunction

    function int outstanding();
      return waiting.size() + (presenting && !presenting_bad ? 1 : 0);
    endfunction

    function bit arready();
      return random.chance(arready_per_mille);
    endfunction

    function int sector_reads(logic [39:0] addr);
      if (!reads_of_sector.exists(addr[39:5])) return 0;
      return reads_of_sector[addr[39:5]];
    endfunction

    // One AR transfer; returns a complaint, or an empty string. Two reads of one sector from
    // different miss entries are legal, but only a way with bad tag parity makes them, so
    // they are refused unless a test allows them.
    function string accept(logic [7:0] id, logic [39:0] addr, longint cycle);
      read_t read;
      transfer_t entry;
      string complaint;
      complaint = "";
      if (addr[4:0] != 5'd0) complaint = $sformatf("l2_araddr %h is not 32-byte aligned", addr);
      if (id[1:0] != addr[6:5]) complaint = $sformatf("l2_arid %h does not end in the sector of l2_araddr %h", id, addr);
      foreach (waiting[i]) begin
        if (waiting[i].id == id) complaint = $sformatf("l2_arid %h issued while a read with that id is outstanding", id);
        if (waiting[i].addr[39:5] == addr[39:5] && !second_read_allowed) complaint = $sformatf("sector %h requested while a read of it is outstanding", addr);
      end
      if (presenting && !presenting_bad && current.id == id) complaint = $sformatf("l2_arid %h issued while its beat is still on R", id);
      if (presenting && !presenting_bad && current.addr[39:5] == addr[39:5] && !second_read_allowed) complaint = $sformatf("sector %h requested while its beat is still on R", addr);
      read.id = id;
      read.addr = addr;
      read.due = cycle + longint'(random.range(latency_low, latency_high));
      if (delay_once.exists(addr[39:5])) begin
        read.due += longint'(delay_once[addr[39:5]]);
        delay_once.delete(addr[39:5]);
      end
      waiting.push_back(read);
      entry.id = id;
      entry.addr = addr;
      entry.response = 2'd0;
      entry.cycle = cycle;
      ar_log.push_back(entry);
      reads++;
      if (reads_of_sector.exists(addr[39:5])) reads_of_sector[addr[39:5]]++;
      else reads_of_sector[addr[39:5]] = 1;
      return complaint;
    endfunction

    function bit id_in_use(logic [7:0] id);
      foreach (waiting[i]) if (waiting[i].id == id) return 1'b1;
      return presenting && current.id == id;
    endfunction

    // Pick the next R beat, if any is due. With bad_id_beside_read the unknown id names the
    // miss entry of the oldest waiting read with another sector, so that only the sector bits
    // of l2_rid tell it from a read that is outstanding.
    function void choose(longint cycle);
      int due [$];
      int pick;
      logic [7:0] id;
      if (presenting || hold) return;
      if (random.chance(gap_per_mille)) return;
      if (inject_bad_id) begin
        id = 8'(random.next());
        if (bad_id_beside_read && waiting.size() > 0) id = {waiting[0].id[7:2], waiting[0].id[1:0] ^ 2'(1 + random.below(3))};
        if (!id_in_use(id)) begin
          inject_bad_id = 1'b0;
          presenting = 1'b1;
          presenting_bad = 1'b1;
          current.id = id;
          current.addr = 40'd0;
          response = bad_id_response;
          data = ~model.sector_data({32'd0, id});
          return;
        end
      end
      foreach (waiting[i]) if (waiting[i].due <= cycle) due.push_back(i);
      if (due.size() == 0) return;
      pick = in_order ? 0 : random.below(due.size());
      current = waiting[due[pick]];
      waiting.delete(due[pick]);
      presenting = 1'b1;
      response = model.sector_response(current.addr);
      if (response == RESP_OKAY && random.chance(exokay_per_mille)) response = RESP_EXOKAY;
      data = model.sector_data(current.addr);
    endfunction

    // R transfer of the beat on the pins
    function void transferred(longint cycle);
      transfer_t entry;
      error_bits |= beat_error_bits(response, !presenting_bad);
      if (presenting_bad) begin
        bad_id_beats++;
      end else begin
        entry.id = current.id;
        entry.addr = current.addr;
        entry.response = response;
        entry.cycle = cycle;
        r_log.push_back(entry);
        model.answered(current.addr);
        beats++;
        if (response == RESP_SLVERR) slverr_beats++;
        if (response == RESP_DECERR) decerr_beats++;
      end
      presenting = 1'b0;
      presenting_bad = 1'b0;
    endfunction
  endclass

  // One half-warp that is still owed beats; option 1 exists while a commit to its stream is in doubt
  class expected_half_warp;
    longint   serial;
    longint   accepted;
    request_t request;
    beat_t    option [2][$];
    int       lines [2];
    int       generation [2];
    bit       alive [2];
    int       options;
    int       beats_seen;
    longint   first_visible;
    longint   first_beat;
    longint   last_beat;
  endclass

  class scoreboard;
    expected_half_warp pending [$];
    int     floor_generation [8];
    longint serial;
    longint half_warps;
    longint beats;
    longint lines;
    longint error_lanes;
    expected_half_warp finished;

    function new();
      serial = 0;
      foreach (floor_generation[s]) floor_generation[s] = 0;
      clear_counts();
    endfunction

    function void clear_counts();
      half_warps = 0;
      beats = 0;
      lines = 0;
      error_lanes = 0;
    endfunction

    // rst_n drops every half-warp in flight
    function void reset();
      pending.delete();
      foreach (floor_generation[s]) floor_generation[s] = 0;
    endfunction

    function expected_half_warp push(request_t request, longint cycle);
      expected_half_warp entry;
      entry = new;
      entry.serial = serial++;
      entry.accepted = cycle;
      entry.request = request;
      entry.options = 0;
      entry.beats_seen = 0;
      entry.first_visible = -1;
      entry.first_beat = -1;
      entry.last_beat = -1;
      pending.push_back(entry);
      return entry;
    endfunction

    function void add_option(expected_half_warp entry, reference_model model, descriptor_t desc, int generation);
      beat_t expected [$];
      int count;
      model.predict(desc, entry.request, expected, count);
      entry.option[entry.options] = expected;
      entry.lines[entry.options] = count;
      entry.generation[entry.options] = generation;
      entry.alive[entry.options] = 1'b1;
      entry.options++;
    endfunction

    // A commit has started: half-warps of the stream that have returned nothing may still read the new descriptor
    function void commit_started(reference_model model, int stream, descriptor_t desc, int generation);
      foreach (pending[i]) begin
        if (pending[i].request.stream == 3'(stream) && pending[i].beats_seen == 0 && pending[i].options == 1) begin
          add_option(pending[i], model, desc, generation);
        end
      end
    endfunction

    // A commit that did not happen
    function void commit_withdrawn(int stream, int generation);
      foreach (pending[i]) begin
        if (pending[i].request.stream != 3'(stream)) continue;
        for (int o = 0; o < pending[i].options; o++) begin
          if (pending[i].generation[o] == generation) pending[i].alive[o] = 1'b0;
        end
      end
    endfunction

    static function string show_beat(beat_t beat);
      return $sformatf("last=%0b lanes=%02h error=%02h data=%064h", beat.last, beat.lane_mask, beat.error, beat.data);
    endfunction

    // One beat accepted at the return port; returns a complaint, or an empty string
    function string check(beat_t seen, longint cycle);
      expected_half_warp entry;
      int index;
      int first_alive;
      bit matched;
      string complaint;

      if (pending.size() == 0) return $sformatf("return beat with no half-warp outstanding: %s", show_beat(seen));
      entry = pending[0];
      index = entry.beats_seen;

      // a half-warp may not use an older descriptor than the one ahead of it
      if (index == 0) begin
        for (int o = 0; o < entry.options; o++) begin
          if (entry.generation[o] < floor_generation[entry.request.stream]) entry.alive[o] = 1'b0;
        end
      end

      first_alive = -1;
      for (int o = 0; o < entry.options; o++) if (entry.alive[o] && first_alive < 0) first_alive = o;
      if (first_alive < 0) begin
        return $sformatf("half-warp %0d (stream %0d) has no descriptor left that it may use", entry.serial, entry.request.stream);
      end

      matched = 1'b0;
      for (int o = 0; o < entry.options; o++) begin
        if (!entry.alive[o]) continue;
        if (index < entry.option[o].size() && entry.option[o][index] == seen) matched = 1'b1;
        else entry.alive[o] = 1'b0;
      end

      if (!matched) begin
        complaint = $sformatf("half-warp %0d (stream %0d, lanes %02h, accepted in cycle %0d) beat %0d:\n  seen     %s",
                              entry.serial, entry.request.stream, entry.request.lane_mask, entry.accepted, index, show_beat(seen));
        if (index < entry.option[first_alive].size()) begin
          complaint = {complaint, $sformatf("\n  expected %s", show_beat(entry.option[first_alive][index]))};
        end else begin
          complaint = {complaint, $sformatf("\n  expected no further beat (%0d beats)", entry.option[first_alive].size())};
        end
        for (int i = 0; i < 8; i++) begin
          if (index < entry.option[first_alive].size() && seen.data[32*i +: 32] != entry.option[first_alive][index].data[32*i +: 32]) begin
            complaint = {complaint, $sformatf("\n  lane %0d index %h: seen %h expected %h", i, entry.request.index[32*i +: 32],
                                             seen.data[32*i +: 32], entry.option[first_alive][index].data[32*i +: 32])};
          end
        end
        entry.alive[first_alive] = 1'b1;
        return complaint;
      end

      if (index == 0) entry.first_beat = cycle;
      entry.last_beat = cycle;
      entry.beats_seen++;
      beats++;
      error_lanes += $countones(seen.error);

      if (seen.last) begin
        for (int o = 0; o < entry.options; o++) begin
          if (entry.alive[o]) begin
            if (entry.generation[o] > floor_generation[entry.request.stream]) begin
              floor_generation[entry.request.stream] = entry.generation[o];
            end
            lines += entry.lines[o];
            break;
          end
        end
        half_warps++;
        finished = entry;
        void'(pending.pop_front());
      end
      return "";
    endfunction
  endclass

endpackage
