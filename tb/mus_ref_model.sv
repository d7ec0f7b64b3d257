`timescale 1ns/1ps

package mus_ref_model_pkg;

  localparam int NUM_BANKS = 4;
  localparam int SEGMENT_SLOTS = 16;
  localparam int WORDS_PER_SEGMENT = 128;

  localparam logic [3:0] OPCODE_UPDATE = 4'h1;
  localparam logic [3:0] OPCODE_CONFIG = 4'hC;
  localparam logic [3:0] OPCODE_RELOCATE = 4'h2;

  localparam logic [7:0] REG_DRAIN_WATERMARK = 8'h00;
  localparam logic [7:0] REG_GC_PRIORITY_THRESHOLD = 8'h01;
  localparam logic [7:0] REG_COUNTER_CLEAR = 8'h02;
  localparam logic [7:0] REG_FLUSH = 8'h03;
  localparam logic [7:0] REG_CLEAN = 8'h04;

  localparam logic [1:0] STATUS_COMMIT = 2'd0;
  localparam logic [1:0] STATUS_STALE = 2'd1;
  localparam logic [1:0] STATUS_MALFORMED = 2'd2;

  localparam logic [1:0] RESULT_MISS = 2'd0;
  localparam logic [1:0] RESULT_LOG = 2'd1;
  localparam logic [1:0] RESULT_CACHE = 2'd2;

  localparam int CHECK_PASS = 0;
  localparam int CHECK_FAIL = 1;
  localparam int CHECK_DEFER = 2;

  // address hash
  function automatic logic [19:0] lpn_segment(logic [27:0] lpn);
    return lpn[27:8];
  endfunction

  function automatic logic [7:0] lpn_set(logic [27:0] lpn);
    logic [19:0] tag;
    logic [7:0] fold;
    tag = lpn[27:8];
    fold = tag[7:0] ^ tag[15:8] ^ {4'b0, tag[19:16]};
    return lpn[7:0] ^ fold;
  endfunction

  function automatic int lpn_bank(logic [27:0] lpn);
    logic [3:0] hash;
    hash = lpn[7:4] ^ lpn[11:8] ^ lpn[19:16] ^ lpn[27:24];
    return int'(hash) % NUM_BANKS;
  endfunction

  function automatic string status_name(logic [1:0] status);
    case (status)
      STATUS_COMMIT: return "COMMIT";
      STATUS_STALE: return "STALE";
      STATUS_MALFORMED: return "MALFORMED";
      default: return "?";
    endcase
  endfunction

  function automatic string result_name(logic [1:0] result);
    case (result)
      RESULT_MISS: return "MISS";
      RESULT_LOG: return "LOG";
      RESULT_CACHE: return "CACHE";
      default: return "?";
    endcase
  endfunction

  class mus_random;
    longint unsigned state;

    function new(longint unsigned seed);
      state = seed * 64'h9E3779B97F4A7C15 + 64'h2545F4914F6CDD1D;
      if (state == 0)
        state = 1;
      repeat (4) void'(next());
    endfunction

    function int unsigned next();
      longint unsigned product;
      state = state ^ (state >> 12);
      state = state ^ (state << 25);
      state = state ^ (state >> 27);
      product = state * 64'h2545F4914F6CDD1D;
      return product[63:32];
    endfunction

    function int unsigned below(int unsigned limit);
      if (limit == 0)
        return 0;
      return next() % limit;
    endfunction

    function bit chance(int percent);
      return below(100) < percent;
    endfunction

    function logic [63:0] word64();
      logic [31:0] high;
      logic [31:0] low;
      high = next();
      low = next();
      return {high, low};
    endfunction
  endclass

  // Initial flash contents carry bit 31 set, and the bench never generates
  // such a PPN, so a value that leaks from the wrong LPN is never mistaken
  // for a legal one.
  class mus_flash_image;
    logic [31:0] written[int];

    static function logic [31:0] initial_ppn(int lpn);
      int unsigned hash;
      hash = lpn * 32'h9E3779B1;
      hash = hash ^ (hash >> 15);
      hash = hash * 32'h85EBCA77;
      hash = hash ^ (hash >> 13);
      return {1'b1, hash[30:0]};
    endfunction

    function logic [31:0] read(int lpn);
      if (written.exists(lpn))
        return written[lpn];
      return initial_ppn(lpn);
    endfunction

    function logic [63:0] read_word(logic [19:0] segment, int word);
      int lpn;
      lpn = int'({segment, 8'h00}) + 2 * word;
      return {read(lpn + 1), read(lpn)};
    endfunction

    function void write(int lpn, logic [31:0] ppn);
      written[lpn] = ppn;
    endfunction
  endclass

  class mus_relocation;
    int id;
    logic [27:0] lpn;
    logic [31:0] expected;
    logic [31:0] new_ppn;
    bit malformed;
    longint order;
    longint cycle;
    bit done;
    longint done_cycle;
    logic [1:0] status;
    bit orphan;

    function new();
      id = 0;
      lpn = '0;
      expected = '0;
      new_ppn = '0;
      malformed = 0;
      order = 0;
      cycle = 0;
      done = 0;
      done_cycle = 0;
      status = '0;
      orphan = 0;
    endfunction
  endclass

  class mus_lookup;
    logic [5:0] tag;
    logic [27:0] lpn;
    longint cycle;
    longint response_cycle;
    logic [1:0] result;
    logic [31:0] ppn;
    bit must_equal_flash;
    int expect_result;

    function new();
      expect_result = -1;
      tag = '0;
      lpn = '0;
      cycle = 0;
      response_cycle = 0;
      result = '0;
      ppn = '0;
      must_equal_flash = 0;
    endfunction
  endclass

  typedef struct {
    longint order;
    longint cycle;
    logic [31:0] ppn;
  } host_event_t;

  class mus_lpn_history;
    logic [27:0] lpn;
    logic [31:0] base;
    host_event_t hosts[$];
    mus_relocation relocations[$];
    mus_lookup deferred_lookups[$];
    mus_relocation deferred_relocations[$];

    function new(logic [27:0] lpn_value, logic [31:0] base_value);
      lpn = lpn_value;
      base = base_value;
    endfunction

    function bit relocation_open(mus_relocation except, longint until_cycle);
      foreach (relocations[i])
        if (relocations[i] != except && !relocations[i].done && relocations[i].cycle <= until_cycle)
          return 1;
      return 0;
    endfunction

    // newest host update accepted before a given order or cycle
    function int newest_host_by_order(longint order);
      for (int i = hosts.size() - 1; i >= 0; i--)
        if (hosts[i].order < order)
          return i;
      return -1;
    endfunction

    function int newest_host_by_cycle(longint cycle);
      for (int i = hosts.size() - 1; i >= 0; i--)
        if (hosts[i].cycle < cycle)
          return i;
      return -1;
    endfunction

    // every value this LPN may hold in the current epoch
    function bit epoch_value(logic [31:0] ppn);
      if (ppn == base)
        return 1;
      foreach (hosts[i])
        if (hosts[i].ppn == ppn)
          return 1;
      foreach (relocations[i])
        if (relocations[i].new_ppn == ppn && !(relocations[i].done && relocations[i].status != STATUS_COMMIT))
          return 1;
      return 0;
    endfunction
  endclass

  class mus_ref_model;
    mus_flash_image flash;
    mus_lpn_history history[int];
    mus_relocation open_relocations[$];
    int relocation_count;
    longint order;
    int epoch;
    int errors;
    int orphan_completions;
    bit orphans_tolerated;

    function new(mus_flash_image flash_image);
      flash = flash_image;
      relocation_count = 0;
      order = 0;
      epoch = 0;
      errors = 0;
      orphan_completions = 0;
      orphans_tolerated = 0;
    endfunction

    function void fail(string message);
      errors++;
      if (errors <= 40)
        $display("ERROR %0t ns: %s", $realtime, message);
    endfunction

    function mus_lpn_history get(logic [27:0] lpn);
      int key;
      key = int'(lpn);
      if (!history.exists(key))
        history[key] = new(lpn, flash.read(key));
      return history[key];
    endfunction

    function bit touched(logic [27:0] lpn);
      return history.exists(int'(lpn));
    endfunction

    // accepted words, in sequence order (host before GC in one cycle)
    function void host_update(logic [27:0] lpn, logic [31:0] ppn, longint cycle);
      mus_lpn_history h;
      host_event_t event_value;
      h = get(lpn);
      order++;
      event_value.order = order;
      event_value.cycle = cycle;
      event_value.ppn = ppn;
      h.hosts.push_back(event_value);
    endfunction

    function void host_other(longint cycle);
      order++;
    endfunction

    function mus_relocation relocation_accepted(logic [95:0] word, longint cycle);
      mus_relocation r;
      r = new();
      order++;
      relocation_count++;
      r.id = relocation_count;
      r.lpn = word[91:64];
      r.expected = word[63:32];
      r.new_ppn = word[31:0];
      r.malformed = word[95:92] != OPCODE_RELOCATE;
      r.order = order;
      r.cycle = cycle;
      open_relocations.push_back(r);
      if (!r.malformed) begin
        mus_lpn_history h;
        h = get(r.lpn);
        h.relocations.push_back(r);
      end
      return r;
    endfunction

    // Completions may leave in any order. Well-formed words carry unique new
    // PPNs, so a completion is matched on its LPN and PPN. A malformed word
    // that cannot be matched on its fields takes the oldest open malformed word.
    function void relocation_done(logic [27:0] lpn, logic [31:0] ppn, logic [1:0] status, longint cycle);
      int match;
      mus_relocation r;
      match = -1;
      foreach (open_relocations[i])
        if (match < 0 && open_relocations[i].lpn == lpn && open_relocations[i].new_ppn == ppn)
          match = i;
      if (match < 0 && status == STATUS_MALFORMED)
        foreach (open_relocations[i])
          if (match < 0 && open_relocations[i].malformed && !open_relocations[i].orphan)
            match = i;
      if (match < 0) begin
        fail($sformatf("gc_done: completion lpn %h ppn %h status %0d matches no accepted GC word", lpn, ppn, status));
        return;
      end
      r = open_relocations[match];
      open_relocations.delete(match);
      if (r.orphan) begin
        orphan_completions++;
        if (!orphans_tolerated)
          fail($sformatf("gc_done: completion lpn %h ppn %h for a word accepted before the last core reset", lpn, ppn));
        return;
      end
      r.done = 1;
      r.done_cycle = cycle;
      r.status = status;
      if (r.malformed) begin
        if (status != STATUS_MALFORMED)
          fail($sformatf("gc_done: malformed GC word (opcode %h) completed with %s", r.malformed, status_name(status)));
        return;
      end
      if (status == STATUS_MALFORMED || status == 2'd3) begin
        fail($sformatf("gc_done: relocation lpn %h completed with status %0d", lpn, status));
        return;
      end
      judge_relocation(r);
      recheck(r.lpn);
    endfunction

    function void judge_relocation(mus_relocation r);
      int verdict;
      string why;
      mus_lpn_history h;
      h = get(r.lpn);
      verdict = check_relocation(r, why);
      if (verdict == CHECK_DEFER)
        h.deferred_relocations.push_back(r);
      else if (verdict == CHECK_FAIL)
        fail(why);
    endfunction

    // A committed relocation accepted before host update H can only have
    // taken effect after H if its expected PPN was the mapping at that point.
    function bit may_follow(mus_lpn_history h, mus_relocation r, int newest);
      if (r.expected == h.hosts[newest].ppn)
        return 1;
      foreach (h.relocations[i])
        if (h.relocations[i] != r && h.relocations[i].done && h.relocations[i].status == STATUS_COMMIT
            && h.relocations[i].new_ppn == r.expected)
          return 1;
      return 0;
    endfunction

    // values that the LPN may hold where the relocation takes effect
    function int check_relocation(mus_relocation r, output string why);
      mus_lpn_history h;
      int newest;
      longint newest_order;
      longint newest_cycle;
      logic [31:0] candidates[$];
      bit superseded;
      bit commit_legal;
      bit stale_legal;
      string listing;
      h = get(r.lpn);
      if (h.relocation_open(r, r.done_cycle))
        return CHECK_DEFER;
      newest = h.newest_host_by_order(r.order);
      newest_order = newest >= 0 ? h.hosts[newest].order : -1;
      newest_cycle = newest >= 0 ? h.hosts[newest].cycle : -1;
      superseded = 0;
      foreach (h.relocations[i]) begin
        mus_relocation other;
        other = h.relocations[i];
        if (other == r || !other.done || other.status != STATUS_COMMIT)
          continue;
        if (other.order > newest_order && other.done_cycle < r.cycle)
          superseded = 1;
        if (other.done_cycle >= newest_cycle && other.cycle <= r.done_cycle
            && (other.order > newest_order || may_follow(h, other, newest)))
          candidates.push_back(other.new_ppn);
      end
      if (!superseded)
        candidates.push_back(newest >= 0 ? h.hosts[newest].ppn : h.base);
      for (int i = newest + 1; i < h.hosts.size(); i++)
        if (h.hosts[i].order > r.order && h.hosts[i].cycle <= r.done_cycle)
          candidates.push_back(h.hosts[i].ppn);
      commit_legal = 0;
      stale_legal = 0;
      listing = "";
      foreach (candidates[i]) begin
        if (candidates[i] == r.expected)
          commit_legal = 1;
        else
          stale_legal = 1;
        listing = {listing, $sformatf(" %h", candidates[i])};
      end
      // A relocation compared in the cache completes STALE once a younger host
      // update of its LPN is in the log, even one that rewrites the expected PPN.
      for (int i = 0; i < h.hosts.size(); i++)
        if (h.hosts[i].order > r.order && h.hosts[i].cycle <= r.done_cycle)
          stale_legal = 1;
      if (r.status == STATUS_COMMIT && !commit_legal) begin
        why = $sformatf("gc_done: relocation %0d lpn %h expected %h new %h reported COMMIT, but the mapping could only be{%s }",
                        r.id, r.lpn, r.expected, r.new_ppn, listing);
        return CHECK_FAIL;
      end
      if (r.status == STATUS_STALE && !stale_legal) begin
        why = $sformatf("gc_done: relocation %0d lpn %h expected %h new %h reported STALE, but the mapping could only be{%s }",
                        r.id, r.lpn, r.expected, r.new_ppn, listing);
        return CHECK_FAIL;
      end
      return CHECK_PASS;
    endfunction

    // Values that a lookup accepted in a cycle may legally return, given
    // everything the bench saw up to its response.
    function int lookup_candidates(mus_lookup lookup, output logic [31:0] candidates[$]);
      mus_lpn_history h;
      int newest;
      longint newest_order;
      longint newest_cycle;
      bit superseded;
      candidates.delete();
      h = get(lookup.lpn);
      if (h.relocation_open(null, lookup.response_cycle))
        return CHECK_DEFER;
      newest = h.newest_host_by_cycle(lookup.cycle);
      newest_order = newest >= 0 ? h.hosts[newest].order : -1;
      newest_cycle = newest >= 0 ? h.hosts[newest].cycle : -1;
      superseded = 0;
      foreach (h.relocations[i]) begin
        mus_relocation r;
        r = h.relocations[i];
        if (!r.done || r.status != STATUS_COMMIT)
          continue;
        if (r.order > newest_order && r.done_cycle < lookup.cycle)
          superseded = 1;
        if (r.done_cycle >= newest_cycle && r.cycle <= lookup.response_cycle
            && (r.order > newest_order || may_follow(h, r, newest)))
          candidates.push_back(r.new_ppn);
      end
      if (!superseded)
        candidates.push_back(newest >= 0 ? h.hosts[newest].ppn : h.base);
      for (int i = newest + 1; i < h.hosts.size(); i++)
        if (h.hosts[i].cycle <= lookup.response_cycle)
          candidates.push_back(h.hosts[i].ppn);
      return CHECK_PASS;
    endfunction

    function int check_lookup(mus_lookup lookup, bit writeback_open, output string why);
      logic [31:0] candidates[$];
      logic [31:0] flash_value;
      string listing;
      bit found;
      if (lookup_candidates(lookup, candidates) == CHECK_DEFER)
        return CHECK_DEFER;
      listing = "";
      foreach (candidates[i])
        listing = {listing, $sformatf(" %h", candidates[i])};
      flash_value = flash.read(int'(lookup.lpn));
      if (lookup.result == 2'd3) begin
        why = $sformatf("lkp_rsp: tag %0d lpn %h result 3", lookup.tag, lookup.lpn);
        return CHECK_FAIL;
      end
      if (lookup.result == RESULT_MISS) begin
        if (lookup.ppn != 0) begin
          why = $sformatf("lkp_rsp: tag %0d lpn %h MISS with ppn %h, expected 0", lookup.tag, lookup.lpn, lookup.ppn);
          return CHECK_FAIL;
        end
        if (writeback_open)
          return CHECK_DEFER;
        found = 0;
        foreach (candidates[i])
          if (candidates[i] == flash_value)
            found = 1;
        if (!found) begin
          why = $sformatf("lkp_rsp: tag %0d lpn %h accepted in cycle %0d answered MISS, flash holds %h, allowed{%s }",
                          lookup.tag, lookup.lpn, lookup.cycle, flash_value, listing);
          return CHECK_FAIL;
        end
        return CHECK_PASS;
      end
      found = 0;
      foreach (candidates[i])
        if (candidates[i] == lookup.ppn)
          found = 1;
      if (!found) begin
        why = $sformatf("lkp_rsp: tag %0d lpn %h accepted in cycle %0d answered %s %h, allowed{%s }",
                        lookup.tag, lookup.lpn, lookup.cycle, result_name(lookup.result), lookup.ppn, listing);
        return CHECK_FAIL;
      end
      if (lookup.must_equal_flash && lookup.ppn != flash_value) begin
        why = $sformatf("lkp_rsp: tag %0d lpn %h answered %s %h after CLEAN, flash holds %h",
                        lookup.tag, lookup.lpn, result_name(lookup.result), lookup.ppn, flash_value);
        return CHECK_FAIL;
      end
      return CHECK_PASS;
    endfunction

    function void judge_lookup(mus_lookup lookup, bit writeback_open);
      int verdict;
      string why;
      if (lookup.expect_result >= 0 && lookup.result != lookup.expect_result[1:0]) begin
        fail($sformatf("lkp_rsp: tag %0d lpn %h answered %s %h, expected a %s result",
                       lookup.tag, lookup.lpn, result_name(lookup.result), lookup.ppn,
                       result_name(lookup.expect_result[1:0])));
        lookup.expect_result = -1;
      end
      verdict = check_lookup(lookup, writeback_open, why);
      if (verdict == CHECK_DEFER) begin
        mus_lpn_history h;
        h = get(lookup.lpn);
        h.deferred_lookups.push_back(lookup);
      end
      else if (verdict == CHECK_FAIL)
        fail(why);
    endfunction

    // deferred checks on one LPN, after a completion or a write-back
    function void recheck(logic [27:0] lpn);
      mus_lpn_history h;
      mus_relocation relocations[$];
      mus_lookup lookups[$];
      h = get(lpn);
      relocations = h.deferred_relocations;
      lookups = h.deferred_lookups;
      h.deferred_relocations.delete();
      h.deferred_lookups.delete();
      foreach (relocations[i])
        judge_relocation(relocations[i]);
      foreach (lookups[i])
        judge_lookup(lookups[i], 0);
    endfunction

    function void recheck_segment(logic [19:0] segment);
      for (int i = 0; i < 256; i++) begin
        int key;
        key = int'({segment, 8'h00}) + i;
        if (history.exists(key) && history[key].deferred_lookups.size() != 0)
          recheck(28'(key));
      end
    endfunction

    function int deferred_count();
      int count;
      count = 0;
      foreach (history[key])
        count += history[key].deferred_lookups.size() + history[key].deferred_relocations.size();
      return count;
    endfunction

    // Values the LPN may end at once every word has completed.
    function void final_candidates(logic [27:0] lpn, output logic [31:0] candidates[$]);
      mus_lookup probe;
      probe = new();
      probe.lpn = lpn;
      probe.cycle = 64'h7FFF_FFFF_FFFF_FFF0;
      probe.response_cycle = probe.cycle;
      void'(lookup_candidates(probe, candidates));
    endfunction

    // newest mapping as far as the bench can tell, used to aim relocations
    function logic [31:0] likely_current(logic [27:0] lpn);
      mus_lpn_history h;
      logic [31:0] value;
      longint when;
      h = get(lpn);
      value = h.base;
      when = -1;
      if (h.hosts.size() != 0) begin
        value = h.hosts[$].ppn;
        when = h.hosts[$].order;
      end
      foreach (h.relocations[i])
        if (h.relocations[i].done && h.relocations[i].status == STATUS_COMMIT && h.relocations[i].order > when) begin
          value = h.relocations[i].new_ppn;
          when = h.relocations[i].order;
        end
      return value;
    endfunction

    // A write-back may carry only values of the current epoch.
    function void check_writeback(logic [19:0] segment, logic [63:0] words[WORDS_PER_SEGMENT]);
      for (int w = 0; w < WORDS_PER_SEGMENT; w++)
        for (int half = 0; half < 2; half++) begin
          int key;
          logic [31:0] value;
          key = int'({segment, 8'h00}) + 2 * w + half;
          value = half != 0 ? words[w][63:32] : words[w][31:0];
          if (history.exists(key)) begin
            if (!history[key].epoch_value(value))
              fail($sformatf("seg_wb: write-back of segment %h carries %h for lpn %h, which it never held",
                             segment, value, key));
          end else if (value != flash.read(key))
            fail($sformatf("seg_wb: write-back of segment %h carries %h for untouched lpn %h, flash holds %h",
                           segment, value, key, flash.read(key)));
        end
    endfunction

    // A core reset or the end of BIST empties log and cache. Open words are
    // orphaned and every LPN restarts from the flash image.
    function void orphan_open(bit tolerated);
      foreach (open_relocations[i])
        open_relocations[i].orphan = 1;
      orphans_tolerated = tolerated;
    endfunction

    function int new_epoch();
      int dropped;
      dropped = 0;
      epoch++;
      foreach (flash.written[key])
        void'(get(28'(key)));
      foreach (history[key]) begin
        mus_lpn_history h;
        logic [31:0] value;
        h = history[key];
        value = flash.read(key);
        if (!h.epoch_value(value))
          fail($sformatf("flash: lpn %h holds %h after the reset, a value it never held", key, value));
        dropped += h.deferred_lookups.size() + h.deferred_relocations.size();
        h.base = value;
        h.hosts.delete();
        h.relocations.delete();
        h.deferred_lookups.delete();
        h.deferred_relocations.delete();
      end
      return dropped;
    endfunction
  endclass

endpackage
