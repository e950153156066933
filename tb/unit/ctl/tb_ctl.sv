`timescale 1ns/1ps
// Unit bench of leq_ctl and leq_ring with a stand-in engine and a reference model of control.
module tb_ctl;

  import leq_pkg::*;

  localparam int MaxPairs = 8192;

  // CLOCKS
  logic clk = 1'b0;
  logic ring_clk = 1'b0;

  always #0.4545 clk = ~clk;
  always #5 ring_clk = ~ring_clk;

  // DUT
  logic        rst_n = 1'b0;
  logic        ring_rst_n = 1'b0;
  logic        smp_valid = 1'b0;
  logic [39:0] smp_data = '0;
  logic        smp_pilot = 1'b0;
  logic        ring_sdi = 1'b0;
  logic        ring_shift = 1'b0;
  logic        ring_update = 1'b0;
  logic        ring_capture = 1'b0;
  logic        ring_sdo;

  logic        core_rst;
  logic        adv;
  logic [7:0]  frame_cycle;
  logic [3:0]  frame_window;
  logic [27:0] ring_sample;
  logic [7:0]  fft_tag;
  logic        eng_start;
  logic        eng_chain;
  logic        eng_pass1_busy;
  logic        eng_done;
  logic [12:0] eng_cycles;
  logic        dmp_start;
  logic [3:0]  dmp_window;
  logic [15:0] dmp_mask;
  logic        dmp_switch;
  cfg_t        cfg;
  cfg_t        cfg_bus;
  logic        cfg_toggle;
  logic        core_ready;
  status_t     status_bus;
  logic        status_toggle;

  leq_ctl u_ctl (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (1'b0),
    .smp_valid      (smp_valid),
    .smp_data       (smp_data),
    .smp_pilot      (smp_pilot),
    .core_rst       (core_rst),
    .adv            (adv),
    .frame_cycle    (frame_cycle),
    .frame_window   (frame_window),
    .ring_sample    (ring_sample),
    .fft_tag        (fft_tag),
    .eng_start      (eng_start),
    .eng_chain      (eng_chain),
    .eng_pass1_busy (eng_pass1_busy),
    .eng_done       (eng_done),
    .eng_cycles     (eng_cycles),
    .dmp_start      (dmp_start),
    .dmp_window     (dmp_window),
    .dmp_mask       (dmp_mask),
    .dmp_switch     (dmp_switch),
    .cfg            (cfg),
    .cfg_bus        (cfg_bus),
    .cfg_toggle     (cfg_toggle),
    .core_ready     (core_ready),
    .status_bus     (status_bus),
    .status_toggle  (status_toggle)
  );

  leq_ring u_ring (
    .ring_clk      (ring_clk),
    .ring_rst_n    (ring_rst_n),
    .ring_sdi      (ring_sdi),
    .ring_sdo      (ring_sdo),
    .ring_shift    (ring_shift),
    .ring_update   (ring_update),
    .ring_capture  (ring_capture),
    .core_ready    (core_ready),
    .cfg_bus       (cfg_bus),
    .cfg_toggle    (cfg_toggle),
    .status_bus    (status_bus),
    .status_toggle (status_toggle)
  );

  // STAND-IN ENGINE
  // Pass 1 holds the pilot RAM for busy_cycles after a start, and the update ends after
  // done_cycles.
  int engine_busy_cycles = 300;
  int engine_done_cycles = 1500;
  int engine_timer;
  logic engine_active;
  bit engine_done_on_snapshot = 0;   // hold the end until eng_done falls in a snapshot cycle

  always @(posedge clk) begin
    if (core_rst !== 1'b0) begin
      engine_active <= 1'b0;
      eng_pass1_busy <= 1'b0;
      eng_done <= 1'b0;
      eng_cycles <= '0;
    end else begin
      eng_done <= 1'b0;
      if (eng_start) begin
        engine_active <= 1'b1;
        engine_timer <= 1;
        eng_pass1_busy <= 1'b1;
      end else if (engine_active) begin
        engine_timer <= engine_timer + 1;
        if (engine_timer == engine_busy_cycles) begin
          eng_pass1_busy <= 1'b0;
        end
        if (engine_timer >= engine_done_cycles
            && (!engine_done_on_snapshot || u_ctl.u_cross.status_count == 8'd255)) begin
          eng_done <= 1'b1;
          eng_cycles <= 13'(engine_done_cycles);
          engine_active <= 1'b0;
        end
      end
    end
  end

  // ERROR COUNT
  int errors = 0;
  int checks = 0;

  task automatic fail(input string what);
    errors = errors + 1;
    if (errors <= 20) begin
      $display("ERROR at %t: %s", $realtime, what);
    end
  endtask

  // REFERENCE MODEL
  // Pair numbers and frame numbers are unbounded here, so the model also checks the
  // modular arithmetic of the RTL.
  int          cycle = 0;
  bit          core_rst_last = 0;
  bit          sample_valid = 0;          // input registers
  logic [39:0] sample_data;
  bit          sample_pilot;
  logic [40:0] shadow [0:127];
  int          valid_cycle [0:MaxPairs-1];
  logic [15:0] window_mask [0:63];
  bit          ref_aligned;
  bit          ref_seen_low;
  int          ref_pairs;
  bit          ref_overrun;
  bit          ref_underrun;
  bit          ref_adv;
  int          ref_frame;
  int          ref_cycle;
  bit          ref_first_frame;
  bit          ref_accepted;
  bit          ref_chain;
  bit          ref_switch;
  bit          ref_bank_ready;
  int          ref_missed;
  int          ref_dropped;
  int          ref_updates;
  status_t     ref_status;
  status_t     last_status;
  int          status_stable_since = 0;
  int          frames_started = 0;
  int          frames_held = 0;
  int          pairs_dropped_by_overrun = 0;
  int          tags_checked = 0;
  int          masks_checked = 0;
  int          chains_checked [0:1] = '{0, 0};
  int          switches_checked = 0;

  function automatic logic [27:0] sample_of(input logic [40:0] word, input bit y);
    logic [19:0] pair;
    pair = y ? word[39:20] : word[19:0];
    return {pair[19], pair[19:10], 3'd0, pair[9], pair[9:0], 3'd0};
  endfunction

  function automatic int mod(input int a, input int b);
    return ((a % b) + b) % b;
  endfunction

  always @(posedge clk) begin
    int oldest;
    int need;
    int word;
    logic [7:0] tag;
    logic [15:0] mask;
    bit marker;

    cycle = cycle + 1;
    if (core_rst !== 1'b0) begin
      ref_aligned = 0;
      ref_seen_low = 0;
      ref_pairs = 0;
      ref_overrun = 0;
      ref_underrun = 0;
      ref_adv = 0;
      ref_frame = -1;
      ref_cycle = 255;
      ref_first_frame = 1;
      ref_accepted = 0;
      ref_chain = 0;
      ref_switch = 0;
      ref_bank_ready = 0;
      ref_missed = 0;
      ref_dropped = 0;
      ref_updates = 0;
      if (core_rst_last && adv !== 1'b0) begin
        fail("adv not low in reset");
      end
    end else begin
      // frame-time outputs
      checks = checks + 1;
      if (adv !== ref_adv) begin
        fail($sformatf("adv %b, expected %b (frame %0d cycle %0d)", adv, ref_adv, ref_frame, ref_cycle));
      end
      if (ref_adv) begin
        if (frame_cycle !== 8'(ref_cycle) || frame_window !== 4'(mod(ref_frame, 16))) begin
          fail($sformatf("frame %0d cycle %0d, expected %0d %0d", frame_window, frame_cycle, ref_frame, ref_cycle));
        end
        word = mod(32 * ref_frame + AlignOffset + ref_cycle % 64, 128);
        marker = shadow[word][40];
        if (ref_cycle % 128 < 64 && ring_sample !== sample_of(shadow[word], ref_cycle >= 128)) begin
          fail($sformatf("ring_sample %h, expected %h (frame %0d cycle %0d)", ring_sample,
                         sample_of(shadow[word], ref_cycle >= 128), ref_frame, ref_cycle));
        end

        // pilot acceptance at window a
        if (ref_cycle == 0 && mod(ref_frame, 16) == PilotWindowA) begin
          ref_chain = ref_accepted;
          ref_accepted = marker && !eng_pass1_busy;
          if (!marker) begin
            ref_missed = ref_missed + 1;
          end else if (eng_pass1_busy) begin
            ref_dropped = ref_dropped + 1;
          end
        end

        // block tags
        if (ref_cycle % 64 == 0) begin
          tag[1:0] = 2'(ref_cycle / 64);
          tag[5:2] = 4'(mod(ref_frame - (ref_cycle / 64) % 2, 16));
          tag[6] = (ref_cycle / 64) % 2 == 0 && ref_accepted
                   && (mod(ref_frame, 16) == PilotWindowA || mod(ref_frame, 16) == PilotWindowB);
          tag[7] = !(ref_frame == 0 && (ref_cycle / 64) % 2 == 1);
          tags_checked = tags_checked + 1;
          if (fft_tag !== tag) begin
            fail($sformatf("fft_tag %h, expected %h (frame %0d cycle %0d)", fft_tag, tag, ref_frame, ref_cycle));
          end
        end

        // engine start
        if (eng_start !== (ref_cycle == 32 && mod(ref_frame, 16) == PilotWindowB + 1 && ref_accepted)) begin
          fail($sformatf("eng_start %b at frame %0d cycle %0d", eng_start, ref_frame, ref_cycle));
        end
        if (eng_start === 1'b1) begin
          chains_checked[ref_chain] = chains_checked[ref_chain] + 1;
          if (eng_chain !== ref_chain) begin
            fail($sformatf("eng_chain %b, expected %b (frame %0d)", eng_chain, ref_chain, ref_frame));
          end
        end

        // bank switch at slot C of window 12 after an update, as the butterfly takes it
        if (ref_cycle == 128 && mod(ref_frame, 16) == ActivateWindow && ref_bank_ready) begin
          ref_switch = 1;
          ref_bank_ready = 0;
        end

        // symbol markers, read in slot A
        if (ref_cycle >= 16 && ref_cycle <= 46 && ref_cycle % 2 == 0) begin
          window_mask[mod(ref_frame, 64)][(ref_cycle - 16) / 2] = marker;
        end

        // demap start
        if (dmp_start !== (ref_cycle == DemapOffset - FrameCycles)) begin
          fail($sformatf("dmp_start %b at frame %0d cycle %0d", dmp_start, ref_frame, ref_cycle));
        end
        if (ref_cycle == DemapOffset - FrameCycles) begin
          mask = ref_frame >= 2 ? window_mask[mod(ref_frame - 2, 64)] : 16'hffff;
          masks_checked = masks_checked + 1;
          if (dmp_window !== 4'(mod(ref_frame - 2, 16)) || dmp_mask !== mask) begin
            fail($sformatf("demap window %0d mask %h, expected %0d %h", dmp_window, dmp_mask,
                           mod(ref_frame - 2, 16), mask));
          end
          if (dmp_switch !== (ref_switch && mod(ref_frame - 2, 16) == ActivateWindow)) begin
            fail($sformatf("dmp_switch %b at frame %0d", dmp_switch, ref_frame));
          end
          if (mod(ref_frame - 2, 16) == ActivateWindow) begin
            switches_checked = switches_checked + ref_switch;
            ref_switch = 0;
          end
        end else if (dmp_switch !== 1'b0) begin
          fail($sformatf("dmp_switch without dmp_start at frame %0d cycle %0d", ref_frame, ref_cycle));
        end
      end else if (eng_start !== 1'b0 || dmp_start !== 1'b0) begin
        fail("start pulse outside frame time");
      end

      // input-ring writer
      if (sample_valid) begin
        if (!ref_aligned && ref_seen_low && sample_pilot) begin
          ref_aligned = 1;
        end else if (!ref_aligned && !sample_pilot) begin
          ref_seen_low = 1;
        end
        if (ref_aligned) begin
          oldest = 32 * (ref_frame + (ref_cycle >= 192 ? 1 : 0)) + AlignOffset;
          valid_cycle[ref_pairs % MaxPairs] = cycle;
          if (ref_pairs >= oldest + 128) begin
            ref_overrun = 1;
            pairs_dropped_by_overrun = pairs_dropped_by_overrun + 1;
          end else begin
            shadow[ref_pairs % 128] = {sample_pilot, sample_data};
          end
          ref_pairs = ref_pairs + 1;
        end
      end

      // sequencer
      if (ref_adv && ref_cycle < 255) begin
        ref_cycle = ref_cycle + 1;
      end else begin
        need = 32 * (ref_frame + 1) + 79;
        if (need < ref_pairs && valid_cycle[need % MaxPairs] <= cycle - 2) begin
          if (!ref_adv && ref_frame >= 0) begin
            frames_held = frames_held + 1;
          end
          ref_adv = 1;
          ref_frame = ref_frame + 1;
          ref_cycle = 0;
          frames_started = frames_started + 1;
        end else begin
          if (ref_adv) begin
            ref_underrun = 1;
          end
          ref_adv = 0;
        end
      end
      if (eng_done) begin
        ref_updates = ref_updates + 1;
        ref_bank_ready = 1;
      end
    end

    core_rst_last = core_rst;
    sample_valid = core_rst === 1'b0 && smp_valid;
    sample_data = smp_data;
    sample_pilot = smp_pilot;
    ref_status = {5'(NumRegs), eng_cycles, 8'd0, 8'(ref_missed), 8'(ref_updates),
                  ref_underrun, ref_overrun, ref_aligned};
    if (ref_status != last_status) begin
      status_stable_since = cycle;
    end
    last_status = ref_status;
  end

  // STIMULUS
  int    pair_gap [0:MaxPairs-1];
  bit    pair_pilot [0:MaxPairs-1];
  int    pair_total = 0;
  int    lead_pairs = 0;
  bit    feed_on = 0;
  int    feed_index = 0;
  int    feed_wait = 0;

  // Lead-in pairs before the stream: markers high, then low, so only the block that follows
  // can align.
  task automatic build_stream(input int periods, input int jitter, input int missing_period,
                              input bit stray_markers);
    int offset;
    int step;
    int index;
    lead_pairs = 9;
    for (int i = 0; i < lead_pairs; i++) begin
      pair_pilot[i] = i < 4;
      pair_gap[i] = 8;
    end
    offset = 0;
    index = lead_pairs;
    for (int p = 0; p < periods * 512; p++) begin
      pair_pilot[index] = p % 512 < 160 && p / 512 != missing_period;
      if (stray_markers && p % 512 >= 176 && $urandom_range(0, 3) == 0) begin
        pair_pilot[index] = 1'b1;
      end
      step = 8;
      if (jitter > 0) begin
        step = 8 + $urandom_range(0, 8) - 4;
        if (offset + step - 8 > jitter * 8 || offset + step - 8 < -jitter * 8) begin
          step = 8;
        end
      end
      offset = offset + step - 8;
      pair_gap[index] = step;
      index = index + 1;
    end
    pair_total = index;
  endtask

  always @(posedge clk) begin
    if (feed_on && feed_index < pair_total) begin
      if (feed_wait <= 1) begin
        smp_valid <= 1'b1;
        smp_pilot <= pair_pilot[feed_index];
        smp_data <= {$urandom, $urandom};
        feed_index <= feed_index + 1;
        feed_wait <= feed_index + 1 < pair_total ? pair_gap[feed_index + 1] : 0;
      end else begin
        smp_valid <= 1'b0;
        smp_data <= '0;
        feed_wait <= feed_wait - 1;
      end
    end else begin
      smp_valid <= 1'b0;
      smp_data <= '0;
    end
  end

  // Bench-side controls change at the falling edge, away from the edges the DUT samples.
  task automatic feed(input int first, input int count);
    @(negedge clk);
    feed_index = first;
    feed_wait = 0;
    feed_on = 1'b1;
    wait (feed_index >= first + count || feed_index >= pair_total);
    @(negedge clk);
    feed_on = 1'b0;
  endtask

  // RING ACCESS
  cfg_t ring_value = CfgDefault;   // configuration the core should end up with

  task automatic ring_write(input cfg_t value);
    @(negedge ring_clk);
    for (int i = 0; i < CfgBits; i++) begin
      ring_sdi = value[i];
      ring_shift = 1'b1;
      @(negedge ring_clk);
    end
    ring_shift = 1'b0;
    ring_update = 1'b1;
    @(negedge ring_clk);
    ring_update = 1'b0;
    ring_value = value;
  endtask

  task automatic ring_read(output status_t value);
    @(negedge ring_clk);
    ring_capture = 1'b1;
    @(negedge ring_clk);
    ring_capture = 1'b0;
    for (int i = 0; i < StatusBits; i++) begin
      value[i] = ring_sdo;
      ring_shift = 1'b1;
      @(negedge ring_clk);
    end
    ring_shift = 1'b0;
  endtask

  function automatic cfg_t random_cfg();
    logic [95:0] bits;
    bits = {$urandom, $urandom, $urandom};
    return bits[CfgBits-1:0];
  endfunction

  // A status read is compared only when the reference status has been steady for two
  // snapshot intervals before it and during it, so the snapshot in the ring must match.
  task automatic check_status(input string label);
    status_t value;
    status_t expected;
    int attempts;
    attempts = 0;
    do begin
      wait (cycle - status_stable_since >= 2 * StatusInterval + 64);
      expected = ref_status;
      ring_read(value);
      attempts = attempts + 1;
    end while (ref_status != expected && attempts < 4);
    if (ref_status != expected) begin
      fail($sformatf("status %s never steady", label));
    end else begin
      checks = checks + 1;
      if (value !== expected) begin
        fail($sformatf("status %s %h, expected %h", label, value, expected));
      end else begin
        $display("status %s: aligned %0d overrun %0d underrun %0d updates %0d missed %0d reserved %0d cycles %0d regs %0d",
                 label, value.aligned, value.overrun, value.underrun, value.updates_done,
                 value.pairs_missed, value.reserved, value.update_cycles, value.num_regs);
      end
    end
  endtask

  task automatic check_cfg(input string label, input cfg_t value);
    checks = checks + 1;
    if (cfg !== value) begin
      fail($sformatf("cfg %s %h, expected %h", label, cfg, value));
    end
  endtask

  task automatic wait_core(input int cycles);
    repeat (cycles) @(posedge clk);
  endtask

  // CONFIGURATION AFTER A CORE RESET
  // The ring resends only after it sees the core ready, two ring edges at least, so a few
  // cycles after the core reset the defaults must still hold unless an update came later.
  realtime last_update_time = -1000.0;

  always @(posedge ring_clk) begin
    if (ring_rst_n && ring_update && !ring_capture) begin
      last_update_time = $realtime;
    end
  end

  always @(negedge core_rst) begin
    realtime release_time;
    release_time = $realtime;
    repeat (8) @(posedge clk);
    if (last_update_time < release_time - 5.0) begin
      check_cfg("just after core reset", CfgDefault);
    end
  end

  // RESETS
  task automatic core_reset(input int cycles);
    @(negedge clk);
    rst_n = 1'b0;
    repeat (cycles) @(negedge clk);
    rst_n = 1'b1;
  endtask

  task automatic ring_reset(input int periods);
    @(posedge ring_clk);
    #1 ring_rst_n = 1'b0;
    repeat (periods) @(posedge ring_clk);
    #1 ring_rst_n = 1'b1;
  endtask

  task automatic start_all();
    #60 rst_n = 1'b1;
    ring_rst_n = 1'b1;
  endtask

  // SCENARIOS
  task automatic run_nominal();
    cfg_t value;
    build_stream(3, 0, -1, 0);
    start_all();
    wait_core(100);
    check_cfg("after power-up", CfgDefault);
    fork
      feed(0, pair_total);
      begin
        wait_core(3000);
        value = random_cfg();
        ring_write(value);
        wait_core(20);
        check_cfg("after write", value);
        wait_core(3000);
        check_status("in stream");
        if (ref_underrun || ref_overrun || frames_held != 0) begin
          fail("nominal stream held a frame or dropped a pair");
        end
      end
    join
    wait_core(2000);
    check_status("end");
  endtask

  // The first update ends in the cycle in which the status counter takes a snapshot. The ring
  // reads that snapshot before the next one, and it must be one instant: no update with no
  // length, or one update with its length.
  task automatic run_snapshot();
    status_t value;
    engine_done_on_snapshot = 1;
    build_stream(3, 0, -1, 0);
    start_all();
    fork
      feed(0, pair_total);
      begin
        @(posedge clk iff eng_done === 1'b1);
        checks = checks + 1;
        if (u_ctl.u_cross.status_count !== 8'd0) begin
          fail("eng_done missed the snapshot cycle");
        end
        wait_core(100);
        ring_read(value);
        if (!((value.updates_done == 8'd0 && value.update_cycles == 13'd0)
              || (value.updates_done == 8'd1 && value.update_cycles == 13'(engine_done_cycles)))) begin
          fail($sformatf("snapshot at eng_done: updates %0d with cycles %0d", value.updates_done,
                         value.update_cycles));
        end else begin
          $display("snapshot at eng_done: updates %0d cycles %0d", value.updates_done, value.update_cycles);
        end
      end
    join
    check_status("end");
  endtask

  task automatic run_jitter();
    build_stream(4, 20, -1, 1);
    start_all();
    feed(0, pair_total);
    wait_core(2000);
    check_status("end");
    if (ref_overrun) begin
      fail("jitter inside the slack dropped a pair");
    end
  endtask

  // Pairs 400 to 499 come up to 62 pairs early and the next 100 make it up, so the ring
  // overruns briefly. Then a stall holds the frames, and a long burst overruns for good.
  task automatic run_stall();
    build_stream(4, 0, -1, 1);
    for (int i = 400; i < 500; i++) begin
      pair_gap[i] = 3;
      pair_gap[i + 100] = 13;
    end
    for (int i = 1000; i < 1200; i++) begin
      pair_gap[i] = 3;
    end
    start_all();
    feed(0, 700);
    if (!ref_overrun || pairs_dropped_by_overrun > 40) begin
      fail($sformatf("early pairs dropped %0d pairs", pairs_dropped_by_overrun));
    end
    wait_core(800);
    feed(700, 300);
    check_status("after stall");
    feed(1000, pair_total - 1000);
    wait_core(2000);
    check_status("end");
    if (!ref_underrun || frames_held == 0) begin
      fail("stall did not hold a frame");
    end
  endtask

  task automatic run_pilots();
    build_stream(4, 0, 2, 1);
    start_all();
    feed(0, pair_total);
    wait_core(2000);
    check_status("end");
    // A pass 1 that still runs at the next window a is ruled out by the schedule and by the
    // frame assertion, so no pair is refused here.
    if (ref_missed != 1 || ref_dropped != 0) begin
      fail($sformatf("expected one missed and no refused pair, saw %0d and %0d", ref_missed, ref_dropped));
    end
  endtask

  // Each reset in mid-traffic with the sample gate closed, a core reset swept across a ring
  // update, and ring resets after odd and even numbers of writes.
  task automatic run_resets();
    cfg_t value;
    cfg_t held;
    build_stream(6, 0, -1, 0);
    start_all();
    wait_core(50);
    feed(0, 600);

    // core reset with the sample gate closed
    core_reset(44);
    wait_core(1);
    check_cfg("in core reset", CfgDefault);
    wait_core(80);
    check_cfg("after core reset", ring_value);
    feed(600, 900);
    check_status("after core reset");

    // core reset swept across a ring update
    for (int offset = -60; offset < 24; offset += 4) begin
      value = random_cfg();
      fork
        ring_write(value);
        begin
          wait_core(75 * 11 + offset);
          core_reset(44);
        end
      join
      wait_core(200);
      check_cfg($sformatf("core reset at offset %0d", offset), value);
    end

    // ring resets after one to four writes
    for (int writes = 1; writes <= 4; writes++) begin
      for (int i = 0; i < writes; i++) begin
        value = random_cfg();
        ring_write(value);
      end
      wait_core(40);
      check_cfg($sformatf("before ring reset, %0d writes", writes), value);
      held = value;
      fork
        ring_reset(4);
        begin
          wait_core(50);
          check_cfg("in ring reset", held);
        end
      join
      wait_core(100);
      ring_value = CfgDefault;
      check_cfg("after ring reset", CfgDefault);
      if (ring_sdo !== CfgDefault[0]) begin
        fail("ring_sdo after ring reset");
      end
    end
    value = random_cfg();
    ring_write(value);
    wait_core(20);
    check_cfg("write after ring reset", value);

    // both resets together
    fork
      core_reset(44);
      ring_reset(4);
    join
    wait_core(150);
    ring_value = CfgDefault;
    check_cfg("after both resets", CfgDefault);
    feed(1500, 900);
    wait_core(600);
    check_status("after both resets");
  endtask

  // RUN
  string scenario;

  initial begin
    $timeformat(-9, 1, " ns", 12);
    if (!$value$plusargs("scenario=%s", scenario)) begin
      scenario = "nominal";
    end
    if (scenario == "nominal") begin
      run_nominal();
    end else if (scenario == "jitter") begin
      run_jitter();
    end else if (scenario == "stall") begin
      run_stall();
    end else if (scenario == "pilots") begin
      run_pilots();
    end else if (scenario == "resets") begin
      run_resets();
    end else if (scenario == "snapshot") begin
      run_snapshot();
    end else begin
      fail({"unknown scenario ", scenario});
    end
    $display("%s: %0d frames, %0d held, %0d pairs dropped by overrun, %0d tags, %0d masks, %0d checks",
             scenario, frames_started, frames_held, pairs_dropped_by_overrun, tags_checked,
             masks_checked, checks);
    $display("%s: engine starts chained %0d, unchained %0d, demap restarts %0d", scenario,
             chains_checked[1], chains_checked[0], switches_checked);
    if (errors == 0) begin
      $display("PASS %s", scenario);
    end else begin
      $display("FAIL %s: %0d errors", scenario, errors);
    end
    $finish;
  end

  initial begin
    #5ms;
    $display("FAIL %s: watchdog", scenario);
    $finish;
  end

endmodule
