// =============================================================================
// ere_ledger.sv: line pool, pointer ownership and packet memory
// =============================================================================

`timescale 1ns / 1ps

package ere_ledger;

  typedef enum int {
    LINE_FREE,
    LINE_FRESH,
    LINE_NEXT,
    LINE_PACKET
  } line_state_t;

  // Pointers given after the sweep's sixteen may be taken out of order by this
  // many places, because dropped pieces return theirs through a short queue.
  localparam int ORDER_WINDOW = 6;

  class line_ledger;
    int          epoch;
    line_state_t state [int];
    int          lane_of [int];
    int          pool [$];
    int          lane_fresh [4][$];
    int          lane_given [4];
    int          sweep_pointer [4][16];
    int          context_next [64];
    int          lines_in_use;

    logic [511:0] line_data [int];
    int           line_first [int];
    int           line_last [int];
    int           line_next [int];

    function new();
      epoch = 0;
    endfunction

    // Line pointers of one epoch are scattered over 18 bits. A new epoch
    // retires every pointer of the previous one.
    function int pointer_of(int index);
      return (epoch << 18) | ((index * 40503) & 32'h3_FFFF);
    endfunction

    function void restart(int pool_size);
      epoch += 1;
      state.delete();
      lane_of.delete();
      pool.delete();
      line_data.delete();
      line_first.delete();
      line_last.delete();
      line_next.delete();
      lines_in_use = 0;
      for (int l = 0; l < 4; l++) begin
        lane_fresh[l].delete();
        lane_given[l] = 0;
      end
      for (int c = 0; c < 64; c++)
        context_next[c] = -1;
      for (int i = 0; i < pool_size; i++) begin
        pool.push_back(pointer_of(i));
        state[pointer_of(i)] = LINE_FREE;
      end
    endfunction

    // A pointer that no epoch hands out
    function int junk_pointer();
      return (31 << 18) | $urandom_range(32'h3_FFFF, 0);
    endfunction

    // ---------------------------------------------------------------------------
    // Buffer manager side
    // ---------------------------------------------------------------------------
    function int give(int lane);
      int pointer;
      pointer = pool.pop_front();
      lane_of[pointer] = lane;
      if (lane_given[lane] < 16) begin
        sweep_pointer[lane][lane_given[lane]] = pointer;
        state[pointer] = LINE_NEXT;
      end else begin
        lane_fresh[lane].push_back(pointer);
        state[pointer] = LINE_FRESH;
      end
      lane_given[lane] += 1;
      return pointer;
    endfunction

    function void release_line(int pointer);
      if (state.exists(pointer) && state[pointer] == LINE_PACKET) begin
        state[pointer] = LINE_FREE;
        pool.push_back(pointer);
        lines_in_use -= 1;
      end
    endfunction

    // ---------------------------------------------------------------------------
    // Context list
    // ---------------------------------------------------------------------------
    // The sweep writes context 4k+l with the k-th pointer given to lane l.
    function int expected_line(int context_id, output string error);
      int lane;
      int step;
      error = "";
      if (context_next[context_id] < 0) begin
        lane = context_id % 4;
        step = context_id / 4;
        if (lane_given[lane] <= step) begin
          $sformat(error, "context %0d written before its sweep pointer was given", context_id);
          return -1;
        end
        context_next[context_id] = sweep_pointer[lane][step];
      end
      return context_next[context_id];
    endfunction

    // One line write: checks ownership and order, then stores the line
    function string write_line(int lane, int context_id, int address, int next,
                               logic [511:0] data, int first, int last);
      string error;
      int    expected;
      int    position;
      expected = expected_line(context_id, error);
      if (error != "")
        return error;
      if (address != expected) begin
        $sformat(error, "lane %0d context %0d line 0x%06h, expected the context's next pointer 0x%06h",
                 lane, context_id, address, expected);
        return error;
      end
      if (!state.exists(address) || state[address] != LINE_NEXT) begin
        $sformat(error, "lane %0d line 0x%06h written while not held as a next pointer", lane, address);
        return error;
      end
      if (!state.exists(next) || state[next] != LINE_FRESH) begin
        $sformat(error, "lane %0d next pointer 0x%06h is not a fresh pointer held by the engine", lane, next);
        return error;
      end
      if (lane_of[next] != lane) begin
        $sformat(error, "lane %0d next pointer 0x%06h was given to lane %0d", lane, next, lane_of[next]);
        return error;
      end
      position = -1;
      foreach (lane_fresh[lane][i])
        if (lane_fresh[lane][i] == next)
          position = i;
      if (position >= ORDER_WINDOW) begin
        $sformat(error, "lane %0d next pointer 0x%06h taken %0d places out of order", lane, next, position);
        return error;
      end
      lane_fresh[lane].delete(position);
      state[address]           = LINE_PACKET;
      state[next]              = LINE_NEXT;
      context_next[context_id] = next;
      line_data[address]       = data;
      line_first[address]      = first;
      line_last[address]       = last;
      line_next[address]       = next;
      lines_in_use += 1;
      return "";
    endfunction

    function int fresh_count(int lane);
      return lane_fresh[lane].size();
    endfunction

    // Payload from a head pointer, following the next pointers
    function void gather(int head, int lines, ref byte unsigned payload [$], ref int path [$]);
      int pointer;
      pointer = head;
      payload.delete();
      path.delete();
      for (int i = 0; i < lines; i++) begin
        if (!line_data.exists(pointer))
          return;
        path.push_back(pointer);
        for (int b = line_first[pointer]; b <= line_last[pointer]; b++)
          payload.push_back(line_data[pointer][8*b +: 8]);
        pointer = line_next[pointer];
      end
    endfunction
  endclass

endpackage
