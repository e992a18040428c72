// ============================================================================
// cfu_tb_traffic.sv : adapter credits and inbound flit builders
// ============================================================================

`timescale 1ns/1ps

package cfu_tb_traffic;

  import cfu_ref_model::*;

  // ==========================================================================
  // Random source
  // ==========================================================================

  // The bench keeps its own generator so that a seed gives the same traffic
  // on every simulator and netlist.
  class random_source;
    longint unsigned state;

    function new(longint unsigned seed);
      state = seed * 64'h9E3779B97F4A7C15 + 64'h2545F4914F6CDD1D;
      if (state == 0) state = 1;
      repeat (8) void'(next());
    endfunction

    function longint unsigned next();
      state ^= state >> 12;
      state ^= state << 25;
      state ^= state >> 27;
      return state * 64'h2545F4914F6CDD1D;
    endfunction

    function int below(int limit);
      if (limit <= 1) return 0;
      return int'((next() >> 16) % longint'(limit));
    endfunction

    function int range(int low, int high);
      return low + below(high - low + 1);
    endfunction

    function bit chance(int percent);
      return below(100) < percent;
    endfunction

    // Used in place of the built-in shuffle(), which draws on the
    // simulator's own seed, so that +seed alone fixes the traffic.
    function void shuffle(ref int items [$]);
      for (int i = items.size() - 1; i > 0; i--) begin
        int pick;
        int held;
        pick        = below(i + 1);
        held        = items[i];
        items[i]    = items[pick];
        items[pick] = held;
      end
    endfunction

    function beat_t beat();
      beat_t value;
      for (int i = 0; i < 4; i++) value[64 * i +: 64] = next();
      return value;
    endfunction

    function line_t line();
      return {beat(), beat()};
    endfunction
  endclass

  // ==========================================================================
  // Inbound flit
  // ==========================================================================

  class flit;
    beat_t beat        [FLIT_BEATS];
    int    idle_before [FLIT_BEATS];

    function new();
      for (int i = 0; i < FLIT_BEATS; i++) begin
        beat[i]        = '0;
        idle_before[i] = 0;
      end
    endfunction

    function void put(int slot, int position, request_t request);
      beat[slot][48 * position +: 48] = request;
    endfunction

    function void mark_data(int slot, beat_t data);
      beat[0][191 + slot] = 1'b1;
      beat[slot]          = data;
    endfunction

    function bit is_data(int slot);
      return slot > 0 && beat[0][191 + slot];
    endfunction
  endclass

  // ==========================================================================
  // Adapter credits and flit builders
  // ==========================================================================

  class flit_source;
    random_source        rng;
    int                  cmd_credit  [CHANNELS];
    int                  line_credit [CHANNELS];
    logic [CHANNELS-1:0] channel_mask;
    logic [CHANNELS-1:0] disabled;
    int                  write_plan [$];
    int                  serial;
    int                  shortfall;
    int                  favour_channel;
    int                  favour_percent;

    function new(random_source rng);
      this.rng       = rng;
      favour_channel = -1;
      favour_percent = 0;
      channel_mask   = '1;
      disabled       = '0;
      serial     = 0;
      shortfall    = 0;
      restore_credits();
    endfunction

    function void restore_credits();
      for (int ch = 0; ch < CHANNELS; ch++) begin
        cmd_credit[ch]  = QUEUE_DEPTH;
        line_credit[ch] = LINES_PER_CHANNEL;
      end
    endfunction

    function bit credits_full();
      for (int ch = 0; ch < CHANNELS; ch++)
        if (cmd_credit[ch] != QUEUE_DEPTH || line_credit[ch] != LINES_PER_CHANNEL) return 0;
      return 1;
    endfunction

    // Returns an empty string, or the fault when a trailer gives back more
    // than the adapter handed out. The adapter keeps no credits for a
    // disabled channel, whose requests it sends regardless.
    function string give_back(int ch, int commands, int lines);
      if (disabled[ch]) return "";
      cmd_credit[ch]  += commands;
      line_credit[ch] += lines;
      if (cmd_credit[ch] > QUEUE_DEPTH || line_credit[ch] > LINES_PER_CHANNEL)
        return $sformatf("adapter holds %0d command and %0d line credits for channel %0d after a trailer",
                         cmd_credit[ch], line_credit[ch], ch);
      return "";
    endfunction

    // Credits are taken for every read or write to a valid channel.
    function void take(request_t request);
      logic [1:0] opcode;
      int         ch;
      opcode = request_opcode(request);
      ch     = request_channel(request);
      if (ch >= CHANNELS || disabled[ch]) return;
      if (opcode == OP_READ || opcode == OP_WRITE) cmd_credit[ch]--;
      if (opcode == OP_WRITE) line_credit[ch]--;
    endfunction

    function bit can_send(bit write, int ch);
      if (disabled[ch]) return 1;
      return cmd_credit[ch] > 0 && (!write || line_credit[ch] > 0);
    endfunction

    function int pick_channel(bit write);
      int candidates [$];
      if (favour_channel >= 0 && can_send(write, favour_channel) && rng.chance(favour_percent))
        return favour_channel;
      for (int ch = 0; ch < CHANNELS; ch++)
        if (channel_mask[ch] && can_send(write, ch)) candidates.push_back(ch);
      if (candidates.size() == 0) return -1;
      return candidates[rng.below(candidates.size())];
    endfunction

    function request_t request(logic [1:0] opcode, int ch);
      request_t value;
      value[47:46] = opcode;
      value[45:42] = 4'(ch);
      value[41:34] = 8'(rng.next());
      value[33:18] = 16'(serial);
      value[17:0]  = 18'(rng.next());
      serial++;
      return value;
    endfunction

    function request_t filler();
      request_t value;
      value        = 48'(rng.next());
      value[47:46] = OP_NONE;
      return value;
    endfunction

    // A flit of command slots with every position empty and the ignored
    // bits random.
    function flit blank();
      flit result;
      result = new();
      for (int slot = 0; slot < FLIT_BEATS; slot++) begin
        result.beat[slot] = rng.beat();
        for (int position = 0; position < 4; position++) result.put(slot, position, filler());
      end
      result.beat[0][198:192] = '0;
      return result;
    endfunction

    // Well-formed flit with the given writes and reads, random slot map and
    // positions. Each write lands before its pair of data slots. The channels
    // of the first writes, in request order, may be set in write_plan.
    function flit structured(int writes, int reads, int force_channel = -1);
      flit       result;
      int        write_channels [$];
      int        read_channels [$];
      int        data_slots [$];
      int        command_slots [$];
      int        positions [$];
      bit        is_write [$];
      bit        placed;
      int        ch;

      for (int i = 0; i < writes; i++) begin
        if (write_plan.size() > 0) begin
          ch = write_plan.pop_front();
          if (!can_send(1, ch)) ch = -1;
        end else begin
          ch = force_channel >= 0 ? (can_send(1, force_channel) ? force_channel : -1) : pick_channel(1);
        end
        if (ch < 0) begin
          shortfall++;
          continue;
        end
        write_channels.push_back(ch);
        if (disabled[ch]) continue;
        cmd_credit[ch]--;
        line_credit[ch]--;
      end
      write_plan.delete();
      // a flit holds 32 positions less four for each pair of data slots
      if (reads > 32 - 9 * write_channels.size()) reads = 32 - 9 * write_channels.size();
      for (int i = 0; i < reads; i++) begin
        ch = force_channel >= 0 ? (can_send(0, force_channel) ? force_channel : -1) : pick_channel(0);
        if (ch < 0) begin
          shortfall++;
          continue;
        end
        read_channels.push_back(ch);
        if (!disabled[ch]) cmd_credit[ch]--;
      end

      result = blank();

      // slot map
      for (int slot = 1; slot < FLIT_BEATS; slot++) command_slots.push_back(slot);
      rng.shuffle(command_slots);
      for (int i = 0; i < 2 * write_channels.size(); i++) data_slots.push_back(command_slots.pop_front());
      data_slots.sort();
      command_slots.sort();
      foreach (data_slots[i]) result.mark_data(data_slots[i], rng.beat());

      // positions in request order
      for (int position = 0; position < 4; position++) positions.push_back(position);
      foreach (command_slots[i])
        for (int position = 0; position < 4; position++) positions.push_back(4 * command_slots[i] + position);
      while (positions.size() > write_channels.size() + read_channels.size())
        positions.delete(rng.below(positions.size()));

      // writes and reads over the positions
      placed = 0;
      for (int attempt = 0; attempt < 16 && !placed; attempt++) begin
        int order [$];
        int k;
        is_write.delete();
        for (int i = 0; i < positions.size(); i++) order.push_back(i < write_channels.size());
        rng.shuffle(order);
        foreach (order[i]) is_write.push_back(order[i]);
        placed = 1;
        k = 0;
        foreach (positions[i]) begin
          if (is_write[i]) begin
            if (positions[i] / 4 >= data_slots[2 * k]) placed = 0;
            k++;
          end
        end
      end
      if (!placed) begin
        positions.delete();
        is_write.delete();
        for (int i = 0; i < write_channels.size() + read_channels.size(); i++) begin
          positions.push_back(i < 4 ? i : 4 * command_slots[(i - 4) / 4] + (i % 4));
          is_write.push_back(i < write_channels.size());
        end
      end

      foreach (positions[i]) begin
        if (is_write[i])
          result.put(positions[i] / 4, positions[i] % 4, request(OP_WRITE, write_channels.pop_front()));
        else
          result.put(positions[i] / 4, positions[i] % 4, request(OP_READ, read_channels.pop_front()));
      end
      return result;
    endfunction

    // Free-form flit: random slot map and random requests, some of them
    // malformed, so that short writes and orphan slots arise as they may.
    function flit scattered(int fill_percent, int data_percent, int write_percent, int bad_percent);
      flit result;
      result = blank();
      for (int slot = 1; slot < FLIT_BEATS; slot++)
        if (rng.chance(data_percent)) result.mark_data(slot, rng.beat());
      for (int slot = 0; slot < FLIT_BEATS; slot++) begin
        if (result.is_data(slot)) continue;
        for (int position = 0; position < 4; position++) begin
          request_t value;
          int       ch;
          bit       write;
          if (!rng.chance(fill_percent)) continue;
          if (rng.chance(bad_percent)) begin
            if (rng.chance(50))
              value = request(OP_RESERVED, rng.below(16));
            else
              value = request(rng.chance(50) ? OP_READ : OP_WRITE, rng.range(12, 15));
          end else begin
            write = rng.chance(write_percent);
            ch    = pick_channel(write);
            if (ch < 0) continue;
            value = request(write ? OP_WRITE : OP_READ, ch);
            take(value);
          end
          result.put(slot, position, value);
        end
      end
      return result;
    endfunction
  endclass

  // ==========================================================================
  // Register access
  // ==========================================================================

  localparam int SNAPSHOT_COUNTERS = 7;

  // where a core reset met a core register read
  localparam int RESET_NONE  = 0;
  localparam int RESET_EARLY = 1;
  localparam int RESET_LATE  = 2;

  class register_access;
    bit          write;
    logic [7:0]  address;
    logic [31:0] wdata;
    logic [31:0] rdata;
    int          cycles;
    int          hold;
    bit          done;
    bit          abandoned;
    longint      low  [SNAPSHOT_COUNTERS];
    longint      high [SNAPSHOT_COUNTERS];
    bit          running_low;
    bit          running_high;
    int          resets_low;
    int          resets_high;
    bit          in_reset_low;
    bit          in_reset_high;
    int          reset_phase;
    realtime     ack_time;
    logic [CHANNELS-1:0] enable_low;
    logic [CHANNELS-1:0] enable_high;

    function new(bit write, logic [7:0] address, logic [31:0] wdata);
      this.write       = write;
      this.address     = address;
      this.wdata       = wdata;
      this.rdata       = '0;
      this.cycles      = 0;
      this.hold        = 0;
      this.done        = 0;
      this.abandoned   = 0;
      this.reset_phase = RESET_NONE;
      this.ack_time    = -1.0;
    endfunction
  endclass

endpackage
