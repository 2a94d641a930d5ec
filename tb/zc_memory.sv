`timescale 1ns/1ps

module zc_memory
  import zc_model_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         rd_req_valid,
  output logic         rd_req_ready,
  input  logic [40:0]  rd_req_tile,
  input  logic [7:0]   rd_req_mask,
  input  logic [3:0]   rd_req_id,
  output logic         rd_valid,
  output logic [3:0]   rd_id,
  output logic [2:0]   rd_sector,
  output logic [255:0] rd_data,
  input  logic         wr_valid,
  output logic         wr_ready,
  input  logic [40:0]  wr_tile,
  input  logic [2:0]   wr_sector,
  input  logic         wr_last,
  input  logic [255:0] wr_data
);

  // settings, changed by the tests
  int read_ready_percent = 80;
  int write_ready_percent = 70;
  int delay_min = 2;
  int delay_max = 30;
  int fixed_delay = 0;
  bit hold_write_ready_low = 0;
  int write_budget = -1;
  bit hold_returns = 0;
  bit [7:0] slow_sectors = 0;
  int slow_delay = 0;
  int sector_delay [8] = '{default: 0};
  bit noise_in_reset = 0;
  bit [63:0] seed = 1;
  bit armed = 0;

  // set by the bench for the payload on offer when it may repeat a sector of its tile: the last
  // transfer that ends a writeback whose other sectors were dropped
  bit repeat_allowed = 0;

  typedef struct {
    int id;
    int sector;
    sector_t data;
    longint due;
  } return_t;

  zc_random random;
  return_t returns [$];
  bit [7:0] outstanding [16] = '{default: 0};
  tile_t entry_tile [16] = '{default: 0};
  longint cycle = 0;

  // writeback being received
  bit writeback_open = 0;
  tile_t writeback_tile = 0;
  bit [7:0] writeback_sent = 0;
  sector_t writeback_data [8] = '{default: 0};

  // previous cycle, for the handshake rules
  bit was_live = 0;
  logic last_rd_req_valid = 0;
  logic last_rd_req_ready = 0;
  logic [52:0] last_rd_req_payload = 0;
  logic last_wr_valid = 0;
  logic last_wr_ready = 0;
  logic [300:0] last_wr_payload = 0;

  // real return, not reset noise
  bit return_genuine = 0;

  // statistics
  longint busy_entry_cycles = 0;

  initial begin
    random = new(seed);
    rd_req_ready = 0;
    wr_ready = 0;
    rd_valid = 0;
    rd_id = 0;
    rd_sector = 0;
    rd_data = 0;
  end

  function automatic void reseed(bit [63:0] value);
    random = new(value);
  endfunction

  function automatic void drop_all();
    returns.delete();
    for (int id = 0; id < 16; id++)
      outstanding[id] = 0;
    writeback_open = 0;
    writeback_sent = 0;
    repeat_allowed = 0;
    was_live = 0;
  endfunction

  always @(posedge clk) begin
    cycle++;
    if (!rst_n) begin
      drop_all();
      rd_req_ready <= random.chance(50);
      wr_ready <= random.chance(50);
      rd_valid <= noise_in_reset && random.chance(50);
      return_genuine <= 0;
      rd_id <= random.below(16);
      rd_sector <= random.below(8);
      rd_data <= random.sector();
    end else if (armed) begin

      // handshakes hold until taken
      if (was_live && last_rd_req_valid && !last_rd_req_ready &&
          (!rd_req_valid || {rd_req_tile, rd_req_mask, rd_req_id} !== last_rd_req_payload))
        fail("mem_rd_req changed or dropped before mem_rd_req_ready");
      if (was_live && last_wr_valid && !last_wr_ready &&
          (!wr_valid || {wr_tile, wr_sector, wr_last, wr_data} !== last_wr_payload))
        fail("mem_wr changed or dropped before mem_wr_ready");
      if ($isunknown({rd_req_valid, wr_valid}))
        fail("mem_rd_req_valid or mem_wr_valid is unknown");

      // fill request
      if (rd_req_valid && rd_req_ready) begin
        int id;
        id = rd_req_id;
        if ($isunknown({rd_req_tile, rd_req_mask, rd_req_id}))
          fail("fill request with unknown fields");
        else if (id > 11)
          fail($sformatf("fill request for entry %0d, beyond twelve entries", id));
        else begin
          if ((outstanding[id] & rd_req_mask) != 0)
            fail($sformatf("fill request of entry %0d names sectors %h that are still outstanding",
                           id, outstanding[id] & rd_req_mask));
          if (outstanding[id] != 0 && entry_tile[id] != rd_req_tile)
            fail($sformatf("fill request of entry %0d for tile %h while tile %h is outstanding",
                           id, rd_req_tile, entry_tile[id]));
          if (rd_req_mask == 0)
            fail($sformatf("fill request of entry %0d names no sector", id));
          for (int other = 0; other < 16; other++)
            if (other != id && outstanding[other] != 0 && entry_tile[other] == rd_req_tile)
              fail($sformatf("fill request of entry %0d for tile %h, which entry %0d still fetches", id,
                             rd_req_tile, other));
          if (writeback_open && writeback_tile == rd_req_tile)
            fail($sformatf("fill request for tile %h before its writeback was accepted", rd_req_tile));
          entry_tile[id] = rd_req_tile;
          outstanding[id] |= rd_req_mask;
          for (int sector = 0; sector < 8; sector++)
            if (rd_req_mask[sector]) begin
              return_t item;
              item.id = id;
              item.sector = sector;
              item.data = memory_value(rd_req_tile, sector);
              if (sector_delay[sector] > 0)
                item.due = cycle + sector_delay[sector];
              else if (fixed_delay > 0)
                item.due = cycle + fixed_delay;
              else
                item.due = cycle + (slow_sectors[sector] ? slow_delay : random.between(delay_min, delay_max));
              returns.push_back(item);
            end
        end
      end

      // writeback transfer
      if (wr_valid && !writeback_open) begin
        writeback_open = 1;
        writeback_tile = wr_tile;
        writeback_sent = 0;
      end
      if (wr_valid && wr_ready) begin
        if ($isunknown({wr_tile, wr_sector, wr_last}))
          fail("writeback transfer with unknown fields");
        else begin
          if (write_budget > 0)
            write_budget--;
          if (wr_tile != writeback_tile)
            fail($sformatf("writeback of tile %h starts before tile %h ended with mem_wr_last",
                           wr_tile, writeback_tile));
          if (writeback_sent[wr_sector] && !repeat_allowed)
            fail($sformatf("writeback of tile %h sends sector %0d twice", wr_tile, wr_sector));
          writeback_sent[wr_sector] = 1;
          writeback_data[wr_sector] = wr_data;
          repeat_allowed = 0;
          if (wr_last) begin
            for (int sector = 0; sector < 8; sector++)
              if (writeback_sent[sector])
                memory_store[key_of(writeback_tile, sector)] = writeback_data[sector];
            writeback_open = 0;
          end
        end
      end

      // next return
      begin
        int ready_items [$];
        ready_items.delete();
        foreach (returns[index])
          if (returns[index].due <= cycle + 1)
            ready_items.push_back(index);
        if (ready_items.size() > 0 && !hold_returns) begin
          int pick;
          return_t item;
          pick = ready_items[random.below(ready_items.size())];
          item = returns[pick];
          returns.delete(pick);
          if (!outstanding[item.id][item.sector])
            fail($sformatf("memory model returns entry %0d sector %0d, which was not requested",
                           item.id, item.sector));
          outstanding[item.id][item.sector] = 0;
          rd_valid <= 1;
          return_genuine <= 1;
          rd_id <= item.id;
          rd_sector <= item.sector;
          rd_data <= item.data;
        end else begin
          rd_valid <= 0;
          return_genuine <= 0;
          rd_id <= random.below(16);
          rd_sector <= random.below(8);
          rd_data <= random.sector();
        end
      end

      for (int id = 0; id < 16; id++)
        busy_entry_cycles += outstanding[id] != 0;
      rd_req_ready <= random.chance(read_ready_percent);
      wr_ready <= !hold_write_ready_low && write_budget != 0 && random.chance(write_ready_percent);

      was_live = 1;
      last_rd_req_valid = rd_req_valid;
      last_rd_req_ready = rd_req_ready;
      last_rd_req_payload = {rd_req_tile, rd_req_mask, rd_req_id};
      last_wr_valid = wr_valid;
      last_wr_ready = wr_ready;
      last_wr_payload = {wr_tile, wr_sector, wr_last, wr_data};
    end
  end

  // the controller resets with the block
  always @(negedge rst_n) begin
    armed = 1;
    drop_all();
  end

endmodule
