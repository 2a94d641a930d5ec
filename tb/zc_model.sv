`timescale 1ns/1ps

package zc_model_pkg;

  typedef bit [40:0] tile_t;
  typedef bit [255:0] sector_t;
  typedef bit [43:0] sector_key_t;

  // failure reporting
  int failures = 0;
  int failure_limit = 20;
  longint now_cycle = 0;
  string first_failure = "";

  function automatic void fail(string message);
    failures++;
    if (first_failure == "")
      first_failure = message;
    if (failures <= failure_limit)
      $display("BENCH FAIL at cycle %0d: %s", now_cycle, message);
  endfunction

  function automatic bit [63:0] mix(bit [63:0] value);
    value = value ^ (value >> 30);
    value = value * 64'hbf58476d1ce4e5b9;
    value = value ^ (value >> 27);
    value = value * 64'h94d049bb133111eb;
    return value ^ (value >> 31);
  endfunction

  function automatic bit [7:0] live_sectors(bit [1:0] code);
    case (code)
      2'd0: return 8'h01;
      2'd1: return 8'h03;
      2'd2: return 8'h0f;
      default: return 8'hff;
    endcase
  endfunction

  function automatic int count_ones(bit [7:0] mask);
    int total = 0;
    for (int bit_index = 0; bit_index < 8; bit_index++)
      total += mask[bit_index];
    return total;
  endfunction

  function automatic sector_key_t key_of(tile_t tile, int sector);
    return {tile, sector[2:0]};
  endfunction

  // memory contents
  sector_t memory_store [sector_key_t];

  function automatic sector_t initial_sector(tile_t tile, int sector);
    sector_t value;
    for (int word = 0; word < 4; word++)
      value[64 * word +: 64] = mix({tile, sector[2:0], word[1:0], 18'h2b5a3});
    return value;
  endfunction

  function automatic sector_t memory_value(tile_t tile, int sector);
    sector_key_t key = key_of(tile, sector);
    if (memory_store.exists(key))
      return memory_store[key];
    return initial_sector(tile, sector);
  endfunction

  class zc_random;
    bit [63:0] state;

    function new(bit [63:0] seed);
      state = mix(seed ^ 64'h9e3779b97f4a7c15);
      if (state == 0)
        state = 1;
    endfunction

    function bit [31:0] next();
      state = state ^ (state << 13);
      state = state ^ (state >> 7);
      state = state ^ (state << 17);
      return state[63:32];
    endfunction

    function int below(int limit);
      if (limit <= 1)
        return 0;
      return int'(next() % limit);
    endfunction

    function int between(int low, int high);
      return low + below(high - low + 1);
    endfunction

    function bit chance(int percent);
      return below(100) < percent;
    endfunction

    function sector_t sector();
      sector_t value;
      for (int word = 0; word < 8; word++)
        value[32 * word +: 32] = next();
      return value;
    endfunction

    function bit [1023:0] lanes();
      bit [1023:0] value;
      for (int word = 0; word < 32; word++)
        value[32 * word +: 32] = next();
      return value;
    endfunction
  endclass

  // accepted read
  class zc_read;
    int serial;
    tile_t tile;
    bit [1:0] code;
    bit [7:0] mask;
    bit [7:0] live_named;
    longint accepted;
    bit named [2];
    bit done [2];
    bit [7:0] expected_mask [2];
    longint beat_cycle [2];
    bit sure;
    bit crowded;
    longint episode_start;

    // view at acceptance, and the edge at which the write that gave each sector's value was accepted,
    // -1 where the value is the memory's (never written, or dropped)
    bit known [8];
    sector_t value [8];
    longint written_at [8];

    function bit finished();
      return (!named[0] || done[0]) && (!named[1] || done[1]);
    endfunction

    function int next_half();
      if (named[0] && !done[0])
        return 0;
      if (named[1] && !done[1])
        return 1;
      return -1;
    endfunction

    function longint due_cycle(int half);
      return accepted + 5 + ((half == 1 && named[0]) ? 1 : 0);
    endfunction
  endclass

  // writes kept for writebacks
  class zc_write_record;
    longint accepted;
    bit [1:0] code;
    bit [7:0] written;
    sector_t data [8];
  endclass

  class zc_tile_history;
    zc_write_record records [$];
  endclass

  // the last writes that dropped or named a sector. wanted_from is the earliest edge at which the write
  // that a read still waiting then sees for a dropped sector was accepted, -1 where such a read sees the
  // memory's value, and NOT_WANTED where no waiting read names the sector
  localparam longint NOT_WANTED = 64'h7fff_ffff_ffff_ffff;

  typedef struct {
    longint accepted;
    bit drop;
    longint wanted_from;
  } sector_event_t;

  class zc_model;
    bit [1:0] code [tile_t];
    sector_t value [sector_key_t];
    longint value_at [sector_key_t];
    bit dropped [sector_key_t];
    zc_read reads [$];
    zc_tile_history history [tile_t];
    sector_event_t sector_events [sector_key_t][$];
    int serial;

    // metadata store of the depth-test unit
    function bit [1:0] code_of(tile_t tile);
      if (!code.exists(tile))
        code[tile] = mix({23'd0, tile})[1:0];
      return code[tile];
    endfunction

    function void set_code(tile_t tile, bit [1:0] new_code);
      code[tile] = new_code;
    endfunction

    function void view(tile_t tile, int sector, output bit known, output sector_t data);
      sector_key_t key = key_of(tile, sector);
      known = 1;
      data = '0;
      if (dropped.exists(key))
        known = 0;
      else if (value.exists(key))
        data = value[key];
      else
        data = memory_value(tile, sector);
    endfunction

    function bit defined(tile_t tile, int sector);
      return !dropped.exists(key_of(tile, sector));
    endfunction

    function sector_t expected(tile_t tile, int sector);
      bit known;
      sector_t data;
      view(tile, sector, known, data);
      return data;
    endfunction

    // write accepted at the west port
    function void write(tile_t tile, bit [1:0] new_code, bit [7:0] mask, bit [1023:0] lanes, longint cycle);
      bit [1:0] old_code = code_of(tile);
      bit [7:0] lost = live_sectors(old_code) & ~live_sectors(new_code);
      bit [7:0] written = mask & live_sectors(new_code);
      zc_write_record record = new();

      if (!history.exists(tile))
        history[tile] = new();
      record.accepted = cycle;
      record.code = new_code;
      record.written = written;

      for (int sector = 0; sector < 8; sector++) begin
        sector_key_t key = key_of(tile, sector);
        sector_t data = lanes[256 * (sector % 4) +: 256];
        record.data[sector] = data;
        if (!live_sectors(new_code)[sector] || written[sector]) begin
          longint wanted_from = NOT_WANTED;
          foreach (reads[index])
            if (reads[index].tile == tile && !reads[index].sure && reads[index].live_named[sector] &&
                !reads[index].done[sector / 4] && reads[index].written_at[sector] < wanted_from)
              wanted_from = reads[index].written_at[sector];
          sector_events[key].push_back('{accepted: cycle, drop: !live_sectors(new_code)[sector],
                                         wanted_from: wanted_from});
          if (sector_events[key].size() > 4)
            void'(sector_events[key].pop_front());
        end
        if (lost[sector]) begin
          dropped[key] = 1;
          value.delete(key);
          value_at.delete(key);
        end
        if (written[sector]) begin
          dropped.delete(key);
          value[key] = data;
          value_at[key] = cycle;
        end
      end
      code[tile] = new_code;
      history[tile].records.push_back(record);
    endfunction

    // read accepted at the west port
    function zc_read read(tile_t tile, bit [1:0] read_code, bit [7:0] mask, longint cycle);
      zc_read entry = new();
      entry.serial = serial++;
      entry.tile = tile;
      entry.code = read_code;
      entry.mask = mask;
      entry.live_named = mask & live_sectors(read_code);
      entry.accepted = cycle;
      for (int half = 0; half < 2; half++) begin
        entry.done[half] = 0;
        entry.beat_cycle[half] = -1;
        entry.named[half] = mask[4 * half +: 4] != 0;
        entry.expected_mask[half] = entry.live_named & (half == 0 ? 8'h0f : 8'hf0);
      end
      for (int sector = 0; sector < 8; sector++) begin
        sector_key_t key = key_of(tile, sector);
        view(tile, sector, entry.known[sector], entry.value[sector]);
        entry.written_at[sector] = value_at.exists(key) ? value_at[key] : -1;
      end
      if (!entry.finished())
        reads.push_back(entry);
      return entry;
    endfunction

    // a read returns exactly the writes accepted before it, also when it parked and replays later
    function bit lane_matches(zc_read entry, int sector, logic [255:0] data);
      if ($isunknown(data))
        return 0;
      return !entry.known[sector] || data == entry.value[sector];
    endfunction

    function string check_lanes(zc_read entry, int half, logic [1023:0] lanes, longint beat);
      for (int lane = 0; lane < 4; lane++) begin
        int sector = 4 * half + lane;
        if (entry.expected_mask[half][sector] &&
            !lane_matches(entry, sector, lanes[256 * lane +: 256]))
          return $sformatf("read %0d of tile %h accepted at cycle %0d, beat at %0d: sector %0d is %h, expected %h",
                           entry.serial, entry.tile, entry.accepted, beat, sector, lanes[256 * lane +: 256],
                           entry.value[sector]);
      end
      return "";
    endfunction

    // a read whose beat is due exactly now wins, because a hit is on time, and otherwise the oldest read
    // whose data agrees
    function zc_read match_beat(tile_t tile, bit [7:0] beat_mask, logic [1023:0] lanes, longint cycle,
                                output int half, output string why);
      zc_read candidates [$];
      int halves [$];

      why = "";
      half = -1;
      if (beat_mask[3:0] != 0 && beat_mask[7:4] != 0) begin
        why = $sformatf("beat of tile %h names both halves (mask %h)", tile, beat_mask);
        return null;
      end
      foreach (reads[index]) begin
        zc_read entry = reads[index];
        int next = entry.next_half();
        if (entry.tile != tile || next < 0 || entry.expected_mask[next] != beat_mask)
          continue;
        if (beat_mask != 0 && ((beat_mask[3:0] != 0) != (next == 0)))
          continue;
        candidates.push_back(entry);
        halves.push_back(next);
      end
      if (candidates.size() == 0) begin
        why = $sformatf("beat of tile %h with mask %h answers no outstanding read", tile, beat_mask);
        return null;
      end
      foreach (candidates[index])
        if (candidates[index].due_cycle(halves[index]) == cycle &&
            check_lanes(candidates[index], halves[index], lanes, cycle) == "") begin
          half = halves[index];
          return candidates[index];
        end
      foreach (candidates[index])
        if (check_lanes(candidates[index], halves[index], lanes, cycle) == "") begin
          half = halves[index];
          return candidates[index];
        end
      half = halves[0];
      why = check_lanes(candidates[0], halves[0], lanes, cycle);
      return null;
    endfunction

    function void retire(zc_read entry);
      foreach (reads[index])
        if (reads[index] == entry) begin
          reads.delete(index);
          return;
        end
    endfunction

    // dirty sets after one more write. A write with no live sector in its mask may have had no effect
    // (tile without a line), so both outcomes of it are kept.
    function bit [255:0] dirty_after(bit [255:0] possible, zc_write_record record);
      bit [255:0] next = 0;
      for (int dirty = 0; dirty < 256; dirty++)
        if (possible[dirty]) begin
          next[(dirty[7:0] & live_sectors(record.code)) | record.written] = 1;
          if (record.written == 0)
            next[dirty] = 1;
        end
      return next;
    endfunction

    // The cut-off ends a prefix of the writes since the last writeback, before the first sector was
    // offered, and fixes the data. Its dirty set is sent, less the sectors that later writes dropped by
    // the edge that offered the last transfer. With no such write the sent set is exactly the dirty set.
    function string writeback(tile_t tile, bit [7:0] sent, sector_t data [8], longint first_offer,
                              longint last_offer = -1);
      zc_tile_history entry;
      bit [255:0] possible;
      sector_t replay_data [8];
      int best = -2;

      if (!history.exists(tile))
        return $sformatf("writeback of tile %h, which was never written", tile);
      entry = history[tile];
      possible = 256'd1;
      for (int record_index = -1; record_index < entry.records.size(); record_index++) begin
        bit agrees = 0;
        bit [7:0] dropped_later = 0;
        if (record_index >= 0) begin
          zc_write_record record = entry.records[record_index];
          if (record.accepted >= first_offer)
            break;
          possible = dirty_after(possible, record);
          for (int sector = 0; sector < 8; sector++)
            if (record.written[sector])
              replay_data[sector] = record.data[sector];
        end
        for (int later = record_index + 1; later < entry.records.size(); later++)
          if (last_offer < 0 || entry.records[later].accepted <= last_offer)
            dropped_later |= ~live_sectors(entry.records[later].code);
        for (int dirty = 0; dirty < 256; dirty++)
          if (possible[dirty] && (sent & ~dirty[7:0]) == 0 && (dirty[7:0] & ~sent & ~dropped_later) == 0)
            agrees = 1;
        for (int sector = 0; sector < 8; sector++)
          if (agrees && sent[sector] && replay_data[sector] != data[sector])
            agrees = 0;
        if (agrees)
          best = record_index;
      end
      if (best == -2)
        return $sformatf("writeback of tile %h sent sectors %h, which no cut-off among its %0d writes gives",
                         tile, sent, entry.records.size());
      for (int record_index = 0; record_index <= best; record_index++)
        void'(entry.records.pop_front());
      return "";
    endfunction

    // lowest sector of each dirty set that a cut-off before the first offer can give
    function bit [7:0] lowest_dirty(tile_t tile, longint first_offer);
      bit [255:0] possible = 256'd1;
      bit [7:0] lowest = 0;
      if (!history.exists(tile))
        return 0;
      for (int record_index = -1; record_index < history[tile].records.size(); record_index++) begin
        if (record_index >= 0) begin
          if (history[tile].records[record_index].accepted >= first_offer)
            break;
          possible = dirty_after(possible, history[tile].records[record_index]);
        end
        for (int dirty = 1; dirty < 256; dirty++)
          if (possible[dirty])
            lowest |= dirty[7:0] & (~dirty[7:0] + 8'd1);
      end
      return lowest;
    endfunction

    // A writeback transfer whose payload is first offered at edge `offered` carries no sector that a write
    // accepted at an earlier edge dropped, unless a later write named it again, or a read that still waited
    // when the write was accepted names it and may take it from the memory. Such a read sees the memory's
    // value, or the value of a write accepted before the writeback's first offer, which may be in the
    // writeback. A write accepted from the first offer on came after the cut-off and parked, so the read
    // finds its value in the fill entries. The exception is the last transfer, when it carries the lowest
    // sector of the dirty set and the write that dropped it came after the first transfer was offered,
    // since that sector then ends the tile.
    function string offer(tile_t tile, int sector, bit last, longint offered, longint first_offer,
                          longint previous_offer, output bit exception);
      sector_key_t key = key_of(tile, sector);
      longint dropped_by = -1;

      exception = 0;
      if (sector_events.exists(key))
        for (int index = sector_events[key].size() - 1; index >= 0; index--)
          if (sector_events[key][index].accepted < offered) begin
            if (sector_events[key][index].drop && sector_events[key][index].wanted_from >= first_offer)
              dropped_by = sector_events[key][index].accepted;
            break;
          end
      if (last && dropped_by >= first_offer)
        exception = lowest_dirty(tile, first_offer)[sector];
      if (dropped_by >= 0 && !exception)
        return $sformatf("writeback of tile %h offers sector %0d from edge %0d, which the write accepted at edge %0d dropped",
                         tile, sector, offered, dropped_by);
      return "";
    endfunction

    // clk reset
    function void reset();
      value.delete();
      value_at.delete();
      dropped.delete();
      reads.delete();
      history.delete();
      sector_events.delete();
    endfunction
  endclass

  // only a request that misses can evict, and only in its own set, so a tile is known resident after a
  // read of it hit (all beats on time) or replayed while no other tile of the set had a request that
  // might miss. Such a request blocks the set until it is settled, and one that did or may have missed
  // makes the set unknown again.
  class zc_residency;
    typedef struct {
      tile_t tile;
      longint accepted;
    } unsure_t;

    bit resident [tile_t];
    bit [7:0] valid [tile_t];
    unsure_t open [32][$];
    unsure_t recent [32][$];

    function bit crowded_for(tile_t tile);
      int set = tile[4:0];
      for (int index = 0; index < open[set].size(); index++)
        if (open[set][index].tile != tile)
          return 1;
      return 0;
    endfunction

    // an open request of the tile itself may hold a fill entry, and every request of the tile then parks
    function bit known(tile_t tile, bit [7:0] sectors);
      return resident.exists(tile) && resident[tile] && ((valid[tile] & sectors) == sectors) &&
             open[tile[4:0]].size() == 0;
    endfunction

    function void forget_set(tile_t tile);
      foreach (resident[other])
        if (other[4:0] == tile[4:0])
          resident[other] = 0;
    endfunction

    function void add_unsure(tile_t tile, longint cycle);
      int set = tile[4:0];
      unsure_t item;
      item.tile = tile;
      item.accepted = cycle;
      open[set].push_back(item);
      recent[set].push_back(item);
      while (recent[set].size() > 0 && recent[set][0].accepted < cycle - 50000)
        void'(recent[set].pop_front());
    endfunction

    function void on_read(zc_read entry);
      int set = entry.tile[4:0];
      entry.sure = entry.live_named == 0 || known(entry.tile, entry.live_named);
      entry.crowded = crowded_for(entry.tile);
      entry.episode_start = entry.accepted;
      if (entry.sure || entry.live_named == 0)
        return;
      for (int index = 0; index < open[set].size(); index++)
        if (open[set][index].tile == entry.tile && open[set][index].accepted < entry.episode_start)
          entry.episode_start = open[set][index].accepted;
      add_unsure(entry.tile, entry.accepted);
    endfunction

    function bit on_write(tile_t tile, bit [1:0] new_code, bit [7:0] written, longint cycle);
      if (known(tile, 8'h00)) begin
        valid[tile] = (valid[tile] | written) & live_sectors(new_code);
        return 1;
      end
      add_unsure(tile, cycle);
      forget_set(tile);
      return 0;
    endfunction

    function void on_read_done(zc_read entry, bit on_time);
      int set = entry.tile[4:0];
      bit alone = !entry.crowded;
      bit own_left = 0;
      if (entry.sure || entry.live_named == 0)
        return;
      for (int index = open[set].size() - 1; index >= 0; index--)
        if (open[set][index].tile == entry.tile && open[set][index].accepted <= entry.accepted)
          open[set].delete(index);
      if (!on_time)
        forget_set(entry.tile);
      for (int index = 0; index < recent[set].size(); index++)
        if (recent[set][index].tile != entry.tile && recent[set][index].accepted >= entry.episode_start)
          alone = 0;
      for (int index = 0; index < open[set].size(); index++)
        own_left = 1;
      if (alone && !own_left) begin
        resident[entry.tile] = 1;
        valid[entry.tile] = entry.live_named;
      end
    endfunction

    function void reset();
      resident.delete();
      valid.delete();
      for (int set = 0; set < 32; set++) begin
        open[set].delete();
        recent[set].delete();
      end
    endfunction
  endclass

endpackage
