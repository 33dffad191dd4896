Release 1.3 testbench: the held event in STATUS[11] and the full event queue in EVT_INFO[14]

diff -ruN a/tb/tdma_tb.sv b/tb/tdma_tb.sv
--- a/tb/tdma_tb.sv
+++ b/tb/tdma_tb.sv
@@ -3191,6 +3191,695 @@
     skip_core_reset();
   endtask
 
+  // Event held and queue full bits
+  localparam logic [31:0] INFO_MASK = 32'h80FF_4000;
+
+  logic [15:0] poll_addresses [$];
+  logic [31:0] poll_data [$];
+  int poll_ids [$];
+  int pop_position = -1;
+  longint pop_cycle;
+
+  function automatic logic [31:0] info_word(input logic [7:0] sequence_number, input bit full);
+    return {1'b1, 7'h0, sequence_number, 1'b0, full, 14'h0};
+  endfunction
+
+  function automatic bit is_status(input logic [15:0] address);
+    return address[15:12] < 4'd8 && address[11:0] == REG_STATUS;
+  endfunction
+
+  // Check the fields of one STATUS or EVT_INFO read against each other
+  function automatic void check_fields(input logic [15:0] address, input logic [31:0] data);
+    if ($isunknown(data)) begin
+      fail($sformatf("status_bits: %h reads %h, with unknown bits", address, data));
+    end else if (address == REG_EVT_INFO) begin
+      if ((data & 32'h7F00_88C0) != 32'h0) begin
+        fail($sformatf("status_bits: EVT_INFO reads %h, with bits set outside its fields", data));
+      end
+      if (data[14] && !data[31]) begin
+        fail($sformatf("status_bits: EVT_INFO reads %h, a full queue with no valid event", data));
+      end
+    end else if (is_status(address)) begin
+      if ((data & 32'hFFC0_F080) != 32'h0) begin
+        fail($sformatf("status_bits: channel %0d STATUS reads %h, with bits set outside its fields", address[14:12], data));
+      end
+      if (data[10] && data[11]) begin
+        fail($sformatf("status_bits: channel %0d STATUS reads %h, idle with an event held", address[14:12], data));
+      end
+    end
+  endfunction
+
+  task automatic expect_fields(input logic [15:0] address, input logic [31:0] expected, input logic [31:0] mask,
+                               input string what);
+    logic [31:0] data;
+    reg_read(address, data);
+    check_fields(address, data);
+    if ((data & mask) !== (expected & mask)) begin
+      fail($sformatf("status_bits: %s: %h reads %h, expected %h under mask %h", what, address, data, expected, mask));
+    end
+  endtask
+
+  task automatic expect_all_status(input logic [31:0] expected, input logic [31:0] mask, input string what);
+    for (int c = 0; c < CHANNELS; c++) begin
+      expect_fields(channel_reg(c, REG_STATUS), expected, mask, what);
+    end
+  endtask
+
+  // Polls post the addresses in turn, rounds times, behind whatever is already posted,
+  // and keep the answers in the order the register bus ran them
+  function automatic void poll_clear();
+    poll_addresses.delete();
+    poll_data.delete();
+    poll_ids.delete();
+    pop_position = -1;
+  endfunction
+
+  function automatic void poll_post(input logic [15:0] addresses [$], input int rounds);
+    for (int r = 0; r < rounds; r++) begin
+      foreach (addresses[i]) begin
+        poll_addresses.push_back(addresses[i]);
+        poll_ids.push_back(u_ring.post(0, addresses[i], '0));
+      end
+    end
+  endfunction
+
+  task automatic poll_collect();
+    bit error;
+    bit was_lost;
+    logic [31:0] data;
+    for (int i = poll_data.size(); i < poll_ids.size(); i++) begin
+      u_ring.wait_result(poll_ids[i], error, data, was_lost);
+      if (error || was_lost) begin
+        fail($sformatf("status_bits: read of %h in a poll: error %0b lost %0b", poll_addresses[i], error, was_lost));
+      end
+      poll_data.push_back(data);
+      check_fields(poll_addresses[i], data);
+    end
+  endtask
+
+  task automatic poll(input logic [15:0] addresses [$], input int rounds);
+    poll_post(addresses, rounds);
+    poll_collect();
+  endtask
+
+  function automatic int last_read(input logic [15:0] address);
+    int position;
+    position = -1;
+    foreach (poll_addresses[i]) begin
+      if (poll_addresses[i] == address) begin
+        position = i;
+      end
+    end
+    return position;
+  endfunction
+
+  // Poll in groups of eight rounds until the latest read of address shows the bit at
+  // value, then eight rounds more
+  task automatic poll_until(input logic [15:0] addresses [$], input logic [15:0] address, input int index,
+                            input bit value, input int groups);
+    int position;
+    bit seen;
+    seen = 0;
+    for (int g = 0; g < groups && !seen; g++) begin
+      poll(addresses, 8);
+      position = last_read(address);
+      seen = position >= 0 && poll_data[position][index] == value;
+    end
+    poll(addresses, 8);
+  endtask
+
+  // One bit of one address over the poll, oldest first, with a bar where the pop went in
+  function automatic string poll_trace(input logic [15:0] address, input int index);
+    string trace;
+    trace = "";
+    foreach (poll_addresses[i]) begin
+      if (i == pop_position) begin
+        trace = {trace, "|"};
+      end
+      if (poll_addresses[i] == address) begin
+        trace = {trace, poll_data[i][index] ? "1" : "0"};
+      end
+    end
+    return trace;
+  endfunction
+
+  // From position first on, the bit may change once, to value, and must end there. With
+  // from_other set, the first read must show the other value, so that the change is seen.
+  function automatic void check_settles(input logic [15:0] address, input int index, input bit value,
+                                        input bit from_other, input int first, input string what);
+    int reads;
+    bit reached;
+    bit bounced;
+    bit last_value;
+    reads = 0;
+    reached = 0;
+    bounced = 0;
+    last_value = !value;
+    for (int i = first; i < poll_addresses.size(); i++) begin
+      if (poll_addresses[i] == address) begin
+        if (reads == 0 && from_other && poll_data[i][index] == value) begin
+          bounced = 1;
+        end
+        if (poll_data[i][index] == value) begin
+          reached = 1;
+        end else if (reached) begin
+          bounced = 1;
+        end
+        last_value = poll_data[i][index];
+        reads++;
+      end
+    end
+    if (reads == 0 || bounced || last_value != value) begin
+      fail($sformatf("status_bits: %s: bit %0d of %h read %s, expected one change to %0b", what, index, address,
+                     poll_trace(address, index), value));
+    end
+  endfunction
+
+  // The bit keeps one value on every read from position first to before position last
+  function automatic void check_steady(input logic [15:0] address, input int index, input bit value,
+                                       input int first, input int last, input string what);
+    for (int i = first; i < last; i++) begin
+      if (poll_addresses[i] == address && poll_data[i][index] != value) begin
+        fail($sformatf("status_bits: %s: bit %0d of %h read %s, expected %0b throughout", what, index, address,
+                       poll_trace(address, index), value));
+        return;
+      end
+    end
+  endfunction
+
+  // Every EVT_INFO read shows the oldest event, which the pop advances by one
+  function automatic void check_poll_head(input logic [7:0] sequence_number);
+    logic [7:0] expected;
+    foreach (poll_addresses[i]) begin
+      expected = (pop_position >= 0 && i >= pop_position) ? sequence_number + 8'd1 : sequence_number;
+      if (poll_addresses[i] == REG_EVT_INFO && (poll_data[i][31] !== 1'b1 || poll_data[i][23:16] !== expected)) begin
+        fail($sformatf("status_bits: EVT_INFO reads %h in a poll, expected event %0d at the head", poll_data[i], expected));
+      end
+    end
+  endfunction
+
+  // Once EVT_INFO shows the queue full again after the pop, the held event has entered,
+  // so no later STATUS read of its channel may show it held
+  function automatic void check_entered_first(input int channel);
+    bit full_seen;
+    full_seen = 0;
+    for (int i = pop_position; i < poll_addresses.size(); i++) begin
+      if (poll_addresses[i] == REG_EVT_INFO && poll_data[i][14]) begin
+        full_seen = 1;
+      end
+      if (full_seen && poll_addresses[i] == channel_reg(channel, REG_STATUS) && poll_data[i][11]) begin
+        fail($sformatf("status_bits: channel %0d STATUS reads %h after EVT_INFO showed its event in a full queue",
+                       channel, poll_data[i]));
+        return;
+      end
+    end
+  endfunction
+
+  // STATUS[9] and STATUS[11] rise in one cycle, and a full queue then holds both at 1
+  function automatic void check_fault_with_event(input int channel);
+    foreach (poll_addresses[i]) begin
+      if (poll_addresses[i] == channel_reg(channel, REG_STATUS) && poll_data[i][9] != poll_data[i][11]) begin
+        fail($sformatf("status_bits: channel %0d STATUS reads %h with the queue full, [9] and [11] differ (STATUS[9] %s, STATUS[11] %s)",
+                       channel, poll_data[i], poll_trace(poll_addresses[i], 9), poll_trace(poll_addresses[i], 11)));
+        return;
+      end
+    end
+  endfunction
+
+  function automatic void note_trace(input logic [15:0] address, input int index, input string what);
+    note($sformatf("status_bits: %s: %s", what, poll_trace(address, index)));
+  endfunction
+
+  // Post descriptor words and pushes without waiting for their answers
+  task automatic post_tiles(inout tile_t tiles [$], inout int ids [$]);
+    int c;
+    foreach (tiles[k]) begin
+      c = tiles[k].channel;
+      tiles[k] = expect_push(tiles[k]);
+      for (int w = 0; w < 8; w++) begin
+        ids.push_back(u_ring.post(1, channel_reg(c, REG_DESC0 + 12'(4 * w)), descriptor_word(tiles[k], w)));
+      end
+      ids.push_back(u_ring.post(1, channel_reg(c, REG_PUSH), '0));
+    end
+  endtask
+
+  task automatic confirm_writes(inout int ids [$]);
+    bit error;
+    bit was_lost;
+    logic [31:0] unused;
+    foreach (ids[i]) begin
+      u_ring.wait_result(ids[i], error, unused, was_lost);
+      if (error || was_lost) begin
+        fail("status_bits: a descriptor word or push refused");
+      end
+    end
+    ids.delete();
+  endtask
+
+  // Complete one-line tiles on the channels in turn, leaving their events queued
+  task automatic complete_tiles(input int channels [$], input int count);
+    tile_t tiles [$];
+    int unsigned target [CHANNELS];
+    int c;
+    int waited;
+    bit pending;
+    foreach (target[k]) begin
+      target[k] = tiles_done[k];
+    end
+    for (int i = 0; i < count; i++) begin
+      c = channels[i % channels.size()];
+      tiles.push_back(make_tile(c, channel_va(c) + 48'(192 * i), 64, 1, 0));
+      target[c]++;
+    end
+    push_many(tiles);
+    waited = 0;
+    do begin
+      wait_cycles(16);
+      waited += 16;
+      pending = 0;
+      foreach (target[k]) begin
+        pending |= tiles_done[k] < target[k];
+      end
+    end while (pending && waited < 5000);
+    if (pending) begin
+      fail($sformatf("status_bits: %0d one-line tiles still short of beats", count));
+    end
+    wait_cycles(200);
+  endtask
+
+  // Read the oldest event, check it, and pop it in the middle of a poll
+  task automatic pop_with_poll(input logic [15:0] addresses [$], input int rounds_before, input int rounds_after,
+                               output logic [7:0] popped);
+    bit valid;
+    logic [31:0] info;
+    logic [47:0] va;
+    int id;
+    bit error;
+    bit was_lost;
+    logic [31:0] unused;
+    read_event(valid, info, va);
+    check_fields(REG_EVT_INFO, info);
+    popped = info[23:16];
+    if (!valid) begin
+      fail("status_bits: event queue empty, expected events");
+      return;
+    end
+    check_event(info, va);
+    poll_clear();
+    poll_post(addresses, rounds_before);
+    pop_position = poll_addresses.size();
+    id = u_ring.post(1, REG_EVT_POP, {24'h0, popped});
+    pop_cycle = cycle;
+    poll_post(addresses, rounds_after);
+    poll_collect();
+    u_ring.wait_result(id, error, unused, was_lost);
+    if (error || was_lost) begin
+      fail($sformatf("status_bits: pop of event %0d: error %0b lost %0b", popped, error, was_lost));
+    end
+  endtask
+
+  // Return the cluster to its start-up state with a core reset
+  task automatic restart_core();
+    stop_poller();
+    while (!u_ring.idle()) begin
+      wait_cycles(1);
+    end
+    core_reset_assert();
+    repeat (24) @(negedge clk);
+    rst_n = 1;
+    wait_cycles(8);
+    wait_core_ready();
+    check_quiet_after_reset();
+    expect_read(REG_EVT_INFO, 32'h0, 32'h8000_4000);
+    note("core reset done, every channel idle and the event queue empty");
+  endtask
+
+  task automatic test_status_bits();
+    int fill_channels [$] = '{1, 2, 4, 6};
+    tile_t tiles [$];
+    int ids [$];
+    logic [15:0] addresses [$];
+    logic [15:0] info_then_status [$];
+    logic [15:0] status0;
+    logic [15:0] status3;
+    logic [15:0] status5;
+    logic [15:0] status7;
+    logic [31:0] data;
+    logic [31:0] other;
+    logic [31:0] info;
+    logic [7:0] popped;
+    logic [7:0] head;
+    tile_t held;
+    tile_t next;
+    tile_t stream;
+    longint closed;
+    longint beats;
+    int first;
+    int second;
+    int waited;
+    int rounds_running;
+    bit error;
+    bit was_lost;
+    bit done;
+    string trace;
+
+    status0 = channel_reg(0, REG_STATUS);
+    status3 = channel_reg(3, REG_STATUS);
+    status5 = channel_reg(5, REG_STATUS);
+    status7 = channel_reg(7, REG_STATUS);
+    set_latency(0, 20, 40, 4);
+    set_latency(1, 20, 40, 4);
+    for (int c = 0; c < CHANNELS; c++) begin
+      map_huge(channel_va(c), huge_pa(c));
+    end
+
+    // Queue 15 events, then poll EVT_INFO across the 16th
+    complete_tiles(fill_channels, 15);
+    expect_fields(REG_EVT_INFO, info_word(0, 0), INFO_MASK, "15 events queued");
+    expect_all_status(32'h400, 32'hC00, "15 events queued, every channel idle");
+    note("status_bits: 15 events queued, EVT_INFO[14] at 0");
+
+    tiles.push_back(make_tile(6, channel_va(6) + 48'h4_0000, 64, 1, 0));
+    post_tiles(tiles, ids);
+    poll_clear();
+    addresses.push_back(REG_EVT_INFO);
+    poll_until(addresses, REG_EVT_INFO, 14, 1, 8);
+    confirm_writes(ids);
+    note_trace(REG_EVT_INFO, 14, "EVT_INFO[14] as the 16th event enters");
+    check_poll_head(0);
+    check_settles(REG_EVT_INFO, 14, 1, 1, 0, "EVT_INFO[14] as the 16th event enters");
+    expect_fields(REG_EVT_INFO, info_word(0, 1), INFO_MASK, "16 events queued");
+
+    // Hold channel 7's completion with its next descriptor queued
+    note("status_bits: channel 7 completes a tile with the queue full");
+    set_latency(1, 300, 350, 4);
+    tiles.delete();
+    tiles.push_back(make_tile(7, channel_va(7) + 48'h1_0000, 64, 1, 0));
+    tiles.push_back(make_tile(7, channel_va(7) + 48'h2_0000, 4096, 4, 4096));
+    post_tiles(tiles, ids);
+    held = tiles[0];
+    next = tiles[1];
+    poll_clear();
+    addresses.delete();
+    addresses.push_back(status7);
+    poll_until(addresses, status7, 11, 1, 16);
+    confirm_writes(ids);
+    note_trace(status7, 11, "channel 7 STATUS[11] as its first tile ends");
+    check_settles(status7, 11, 1, 0, 0, "channel 7 STATUS[11] as its first tile ends");
+    if (!tile_closed.exists(tile_key(7, held.serial))) begin
+      fail("status_bits: channel 7 showed an event held before its tile ended");
+      return;
+    end
+    closed = tile_closed[tile_key(7, held.serial)];
+    wait_cycles(200);
+    expect_fields(status7, 32'h800, 32'hE00, "completion held");
+    expect_fields(REG_EVT_INFO, info_word(0, 1), INFO_MASK, "queue full, channel 7 held");
+    if (tile_lines_requested(7, next.serial) != 0 || line_requests_between(7, closed, cycle) != 0
+        || translations_between(7, closed, cycle) != 0) begin
+      fail("status_bits: channel 7 started its next descriptor with its completion held");
+    end
+
+    // Pop one event and see the next descriptor start
+    addresses.delete();
+    addresses.push_back(status7);
+    addresses.push_back(REG_EVT_INFO);
+    pop_with_poll(addresses, 4, 20, popped);
+    note_trace(status7, 11, "channel 7 STATUS[11] around a pop");
+    note_trace(REG_EVT_INFO, 14, "EVT_INFO[14] around a pop");
+    check_poll_head(popped);
+    check_settles(status7, 11, 0, 1, 0, "channel 7 STATUS[11] around a pop");
+    check_steady(REG_EVT_INFO, 14, 1, 0, pop_position, "EVT_INFO[14] before a pop");
+    check_settles(REG_EVT_INFO, 14, 1, 0, pop_position, "EVT_INFO[14] after a pop");
+    check_entered_first(7);
+    if (tiles_done[7] > next.serial) begin
+      fail("status_bits: channel 7's next descriptor ended within the poll");
+    end
+    if (line_requests_between(7, closed, pop_cycle) != 0) begin
+      fail("status_bits: channel 7 requested a line of its next descriptor before the pop");
+    end
+    waited = 0;
+    while (tile_lines_requested(7, next.serial) == 0 && waited < 2000) begin
+      wait_cycles(8);
+      waited += 8;
+    end
+    if (tile_lines_requested(7, next.serial) == 0) begin
+      fail("status_bits: channel 7 did not start its next descriptor after the pop");
+    end
+    note("status_bits: channel 7's event entered after the pop, and its next descriptor started");
+
+    // Hold the next descriptor's completion
+    waited = 0;
+    while (head_lines_written[7] < 240 && tiles_done[7] <= next.serial && waited < 8000) begin
+      wait_cycles(8);
+      waited += 8;
+    end
+    poll_clear();
+    addresses.delete();
+    addresses.push_back(status7);
+    poll_until(addresses, status7, 11, 1, 16);
+    note_trace(status7, 11, "channel 7 STATUS[11] as its second tile ends");
+    check_settles(status7, 11, 1, 1, 0, "channel 7 STATUS[11] as its second tile ends");
+    expect_fields(REG_EVT_INFO, info_word(popped + 8'd1, 1), INFO_MASK, "queue full, channel 7 held again");
+
+    // Fault channel 5 behind the full queue
+    note("status_bits: channel 5 faults with the queue full");
+    tiles.delete();
+    tiles.push_back(make_tile(5, channel_va(5) + 48'h100_0000, 64, 1, 0));
+    post_tiles(tiles, ids);
+    poll_clear();
+    addresses.delete();
+    addresses.push_back(status5);
+    poll_until(addresses, status5, 9, 1, 16);
+    confirm_writes(ids);
+    note_trace(status5, 9, "channel 5 STATUS[9] as it faults");
+    note_trace(status5, 11, "channel 5 STATUS[11] as it faults");
+    check_settles(status5, 9, 1, 0, 0, "channel 5 STATUS[9] as it faults");
+    check_fault_with_event(5);
+
+    // Pop twice with two events held
+    addresses.delete();
+    addresses.push_back(status7);
+    addresses.push_back(status5);
+    addresses.push_back(REG_EVT_INFO);
+    pop_with_poll(addresses, 4, 12, popped);
+    note_trace(status7, 11, "channel 7 STATUS[11] around a pop with two events held");
+    note_trace(status5, 11, "channel 5 STATUS[11] around a pop with two events held");
+    note_trace(REG_EVT_INFO, 14, "EVT_INFO[14] around a pop with two events held");
+    check_poll_head(popped);
+    check_steady(status7, 11, 1, 0, pop_position, "channel 7 STATUS[11] before a pop");
+    check_steady(status5, 11, 1, 0, pop_position, "channel 5 STATUS[11] before a pop");
+    check_steady(REG_EVT_INFO, 14, 1, 0, pop_position, "EVT_INFO[14] before a pop");
+    check_settles(REG_EVT_INFO, 14, 1, 0, pop_position, "EVT_INFO[14] after a pop with two events held");
+    check_steady(status5, 9, 1, 0, poll_addresses.size(), "channel 5 STATUS[9] around a pop");
+    wait_cycles(100);
+    reg_read(status7, data);
+    check_fields(status7, data);
+    reg_read(status5, other);
+    check_fields(status5, other);
+    note($sformatf("status_bits: after one pop, channel 7 STATUS %h, channel 5 STATUS %h", data, other));
+    if (data[11] == other[11] || other[9] !== 1'b1) begin
+      fail($sformatf("status_bits: after one pop with two events held, channel 7 STATUS %h and channel 5 STATUS %h",
+                     data, other));
+    end
+    expect_fields(REG_EVT_INFO, info_word(popped + 8'd1, 1), INFO_MASK, "queue full after one of two held events entered");
+    pop_with_poll(addresses, 4, 12, popped);
+    note_trace(status7, 11, "channel 7 STATUS[11] around the second pop");
+    note_trace(status5, 11, "channel 5 STATUS[11] around the second pop");
+    check_poll_head(popped);
+    check_settles(status7, 11, 0, 0, 0, "channel 7 STATUS[11] around the second pop");
+    check_settles(status5, 11, 0, 0, 0, "channel 5 STATUS[11] around the second pop");
+    check_settles(REG_EVT_INFO, 14, 1, 0, pop_position, "EVT_INFO[14] after the second pop");
+    wait_cycles(100);
+    expect_fields(status7, 32'h0, 32'hA00, "both held events entered");
+    expect_fields(status5, 32'h200, 32'hA00, "both held events entered, fault still waiting");
+    expect_fields(REG_EVT_INFO, info_word(popped + 8'd1, 1), INFO_MASK, "queue full after both held events entered");
+
+    // Retry channel 5 with its page unmapped, then pop to let the new fault event in
+    // A lag between STATUS[9] and STATUS[11] shows only to a read in the cycle they rise,
+    // so a random wait moves each rise against the reads.
+    addresses.delete();
+    addresses.push_back(status5);
+    info_then_status.push_back(REG_EVT_INFO);
+    info_then_status.push_back(status5);
+    for (int round = 0; round < 24; round++) begin
+      wait_cycles($urandom_range(24, 0));
+      poll_clear();
+      first = u_ring.post(1, channel_reg(5, REG_RESUME), '0);
+      poll_until(addresses, status5, 9, 1, 16);
+      u_ring.wait_result(first, error, data, was_lost);
+      if (error || was_lost) begin
+        fail($sformatf("status_bits: RESUME of channel 5: error %0b lost %0b", error, was_lost));
+      end
+      check_fault_with_event(5);
+      trace = poll_trace(status5, 9);
+      pop_with_poll(info_then_status, 2, 8, popped);
+      note($sformatf("status_bits: channel 5 fault %0d: STATUS[9] and [11] %s, then around a pop STATUS[11] %s and EVT_INFO[14] %s",
+                     round + 2, trace, poll_trace(status5, 11), poll_trace(REG_EVT_INFO, 14)));
+      check_poll_head(popped);
+      check_steady(status5, 9, 1, 0, poll_addresses.size(), "channel 5 STATUS[9] around a pop");
+      check_steady(status5, 11, 1, 0, pop_position, "channel 5 STATUS[11] before a pop");
+      check_settles(status5, 11, 0, 0, pop_position, "channel 5 STATUS[11] after a pop");
+      check_entered_first(5);
+      check_steady(REG_EVT_INFO, 14, 1, 0, pop_position, "EVT_INFO[14] before a pop");
+      check_settles(REG_EVT_INFO, 14, 1, 0, pop_position, "EVT_INFO[14] after a pop");
+    end
+
+    // Hold channel 0's completion while channel 3 streams
+    note("status_bits: ring reset with the queue full");
+    set_latency(1, 20, 40, 4);
+    tiles.delete();
+    tiles.push_back(make_tile(0, channel_va(0) + 48'h3_0000, 64, 1, 0));
+    tiles.push_back(make_tile(3, channel_va(3) + 48'h10_0000, 4096, 16, 4096));
+    post_tiles(tiles, ids);
+    stream = tiles[1];
+    poll_clear();
+    addresses.delete();
+    addresses.push_back(status0);
+    poll_until(addresses, status0, 11, 1, 16);
+    confirm_writes(ids);
+    note_trace(status0, 11, "channel 0 STATUS[11] as its tile ends");
+    check_settles(status0, 11, 1, 0, 0, "channel 0 STATUS[11] as its tile ends");
+    waited = 0;
+    while (tile_lines_requested(3, stream.serial) < 64 && waited < 2000) begin
+      wait_cycles(8);
+      waited += 8;
+    end
+    reg_read(REG_EVT_INFO, info);
+    check_fields(REG_EVT_INFO, info);
+    head = info[23:16];
+    if (info[31] !== 1'b1 || info[14] !== 1'b1) begin
+      fail($sformatf("status_bits: EVT_INFO reads %h before the ring reset, expected a full queue", info));
+    end
+    expect_fields(status0, 32'h800, 32'hE00, "before the ring reset");
+    expect_fields(status5, 32'h200, 32'hA00, "before the ring reset");
+    expect_fields(status3, 32'h100, 32'hD00, "before the ring reset");
+
+    // Reset the ring, reading in the first two ring cycles after
+    while (!u_ring.idle()) begin
+      wait_cycles(1);
+    end
+    beats = total_beats();
+    ring_reset_pulse(20);
+    first = u_ring.post(0, REG_EVT_INFO, '0, 1);
+    second = u_ring.post(0, status0, '0, 1);
+    if (total_beats() == beats) begin
+      fail("status_bits: no scratchpad beat during the ring reset");
+    end
+    u_ring.wait_result(first, error, data, was_lost);
+    note($sformatf("status_bits: EVT_INFO read in the first ring cycle after the ring reset: error %0b lost %0b data %h",
+                   error, was_lost, data));
+    if (!was_lost) begin
+      fail($sformatf("status_bits: EVT_INFO read in the first ring cycle after the ring reset answered (error %0b data %h)",
+                     error, data));
+    end
+    u_ring.wait_result(second, error, data, was_lost);
+    note($sformatf("status_bits: STATUS read in the second ring cycle after the ring reset: error %0b lost %0b data %h",
+                   error, was_lost, data));
+    if (!was_lost && !error) begin
+      check_fields(status0, data);
+      if (data[11] !== 1'b1) begin
+        fail($sformatf("status_bits: channel 0 STATUS reads %h in the second ring cycle after the ring reset", data));
+      end
+    end
+    expect_round_over("a ring reset with the event queue full");
+    expect_fields(REG_EVT_INFO, info_word(head, 1), INFO_MASK, "after the ring reset");
+    expect_fields(status0, 32'h800, 32'hE00, "after the ring reset");
+    expect_fields(status5, 32'h200, 32'hA00, "after the ring reset");
+    note("status_bits: ring reset done, channel 0 still held and the queue still full");
+
+    // Reset the core in mid-traffic
+    note("status_bits: core reset with the queue full");
+    if (tiles_done[3] > stream.serial) begin
+      fail("status_bits: channel 3's tile ended before the core reset");
+    end
+    while (!u_ring.idle()) begin
+      wait_cycles(1);
+    end
+    @(posedge ring_clk);
+    #1.0;
+    core_reset_assert();
+    repeat (4) @(posedge ring_clk);
+    expect_error(0, status0);
+    expect_error(0, REG_EVT_INFO);
+    @(posedge ring_clk);
+    #3.5;
+    @(negedge clk);
+    rst_n = 1;
+    first = u_ring.post(0, status0, '0);
+    second = u_ring.post(0, REG_EVT_INFO, '0);
+    u_ring.wait_result(first, error, data, was_lost);
+    note($sformatf("status_bits: STATUS read in the first ring cycle after the core reset: error %0b lost %0b data %h",
+                   error, was_lost, data));
+    if (was_lost || (!error && data[11] !== 1'b0)) begin
+      fail($sformatf("status_bits: channel 0 STATUS in the first ring cycle after the core reset: error %0b lost %0b data %h",
+                     error, was_lost, data));
+    end
+    if (!was_lost && !error) begin
+      check_fields(status0, data);
+    end
+    u_ring.wait_result(second, error, data, was_lost);
+    note($sformatf("status_bits: EVT_INFO read right behind it: error %0b lost %0b data %h", error, was_lost, data));
+    if (was_lost || (!error && (data & 32'h8000_4000) !== 32'h0)) begin
+      fail($sformatf("status_bits: EVT_INFO right after the core reset: error %0b lost %0b data %h", error, was_lost, data));
+    end
+    if (!was_lost && !error) begin
+      check_fields(REG_EVT_INFO, data);
+    end
+    expect_round_over("a core reset with the event queue full");
+    check_quiet_after_reset();
+    expect_all_status(32'h400, 32'hC00, "after the core reset");
+    expect_fields(REG_EVT_INFO, 32'h0, 32'h8000_4000, "after the core reset");
+    note("status_bits: both bits at 0 after the core reset");
+
+    // Fill the queue with every channel idle and run the memory test
+    note("status_bits: memory test with the queue full");
+    complete_tiles(fill_channels, 16);
+    expect_fields(REG_EVT_INFO, info_word(0, 1), INFO_MASK, "16 events queued before the memory test");
+    expect_all_status(32'h400, 32'hC00, "16 events queued before the memory test");
+    pulse_bist_start();
+    addresses.delete();
+    addresses.push_back(REG_BIST);
+    addresses.push_back(REG_EVT_INFO);
+    for (int c = 0; c < CHANNELS; c++) begin
+      addresses.push_back(channel_reg(c, REG_STATUS));
+    end
+    addresses.push_back(REG_BIST);
+    rounds_running = 0;
+    waited = 0;
+    do begin
+      poll_clear();
+      poll(addresses, 1);
+      foreach (poll_addresses[i]) begin
+        if (poll_addresses[i] == REG_EVT_INFO && (poll_data[i] & INFO_MASK) !== info_word(0, 1)) begin
+          fail($sformatf("status_bits: EVT_INFO reads %h during the memory test", poll_data[i]));
+        end
+        if (is_status(poll_addresses[i]) && poll_data[i][11] !== 1'b0) begin
+          fail($sformatf("status_bits: channel %0d STATUS reads %h during the memory test", poll_addresses[i][14:12],
+                         poll_data[i]));
+        end
+      end
+      rounds_running += poll_data[0][2] && poll_data[poll_data.size() - 1][2];
+      done = poll_data[poll_data.size() - 1][0];
+      waited++;
+    end while (!done && waited < 200);
+    note($sformatf("status_bits: %0d rounds of reads while the memory test ran", rounds_running));
+    if (rounds_running == 0) begin
+      fail("status_bits: no round of reads fell inside the memory test");
+    end
+    wait_bist('0);
+    expect_fields(REG_EVT_INFO, info_word(0, 1), INFO_MASK, "16 events queued after the memory test");
+    expect_all_status(32'h400, 32'hC00, "after the memory test");
+
+    // Pop once with no event held
+    addresses.delete();
+    addresses.push_back(REG_EVT_INFO);
+    pop_with_poll(addresses, 4, 8, popped);
+    note_trace(REG_EVT_INFO, 14, "EVT_INFO[14] around a pop with no event held");
+    check_poll_head(popped);
+    check_steady(REG_EVT_INFO, 14, 1, 0, pop_position, "EVT_INFO[14] before a pop");
+    check_steady(REG_EVT_INFO, 14, 0, pop_position, poll_addresses.size(), "EVT_INFO[14] after a pop with no event held");
+  endtask
+
   // Run the test named on the command line
   initial begin
     string test_name;
@@ -3213,9 +3902,15 @@
       "backpressure": test_backpressure();
       "core_reset": test_core_reset();
       "ring_reset": test_ring_reset();
-      "registers": test_registers();
+      "registers": begin
+        test_registers();
+        finish_run();
+        restart_core();
+        test_status_bits();
+      end
       "bist": test_bist();
       "skip": test_skip();
+      "status_bits": test_status_bits();
       default: fail($sformatf("unknown test %s", test_name));
     endcase
     finish_run();
