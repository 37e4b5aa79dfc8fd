  // Each run analyzes a different case where it needs a whole analysis, so that the runs together compare
  // records of most cases within the time that the runs may take.

  // A pair with a short first line on both streams: a cheap error record when the pair is analyzed. Both
  // frames end at their own error, so the next pair starts clean.
  task automatic send_short_pair(input int beats = 3);
    stream_stop = 1'b0;
    stop_at_error = 1'b0;
    run_stream(1'b1, 0, 0, 0, ERR_SHORT, 0, beats, beats);
    run_stream(1'b0, 0, 0, 0, ERR_SHORT, 0, beats, beats);
    wait_streams();
  endtask

  // Polls STATUS while a pair streams in; the core must stay idle.
  task automatic expect_idle_during_streams(input string what);
    logic [31:0] data;
    do begin
      reg_read(STATUS, data);
      if (!data[STATUS_IDLE]) fail($sformatf("%s: STATUS %08h shows an analysis", what, data));
      wait_hclk(200);
    end while (in_service[SERVICE_PLANE_SOURCE] || in_service[SERVICE_FRAME_SOURCE]);
  endtask

  // WORKLOAD
  // One analyzed frame at the 60 fps line timing, then its odd frame, with the figures of the run.
  task automatic test_workload();
    logic [63:0] got;
    logic [31:0] pair_cycles, pair_slots, turn_cycles, tail_cycles, fit_cycles, perf_analysis;
    longint at, first, analysis;
    int lanes = 4;                                     // PUPIL_LANES of the design
    int fit_want, ratio;
    void'($value$plusargs("pupil_lanes=%d", lanes));
    fit_want = (24576 + lanes - 1) / lanes + 18 + lanes + 64 % lanes;

    start_case("face_center");
    start_pair(0, LINE_PERIOD_60FPS);
    wait_streams();
    first = pair_first_cycle();
    $display("[%0t] workload: frame in after %0d cycles", $time, cycle - first);
    wait_until(first + 1916665);
    start_pair(0, LINE_PERIOD_60FPS);

    get_record("workload", ANALYSIS_LIMIT, got, at);
    analysis = at - first;
    check_record("workload", got, expected_mem[0], mask_mem[0]);
    check_record_regs(got, "workload");
    check_slots(0, "workload");

    reg_read(PERF_PAIR_CYCLES, pair_cycles);
    reg_read(PERF_PAIR_SLOTS, pair_slots);
    reg_read(PERF_TURN_CYCLES, turn_cycles);
    reg_read(PERF_TAIL_CYCLES, tail_cycles);
    reg_read(PERF_FIT_CYCLES, fit_cycles);
    reg_read(PERF_ANALYSIS_CYCLES, perf_analysis);
    ratio = pair_slots == 0 ? 0 : int'((longint'(pair_cycles) * 100 + longint'(pair_slots) / 2) / longint'(pair_slots));

    $display("FIGURE analysis_cycles %0d", analysis);
    $display("FIGURE feature_cycles %0d.%02d", ratio / 100, ratio % 100);
    $display("FIGURE turn_cycles %0d", turn_cycles);
    $display("FIGURE tail_cycles %0d", tail_cycles);
    $display("FIGURE fit_cycles %0d", fit_cycles);
    $display("workload: pair cycles %0d, pair slots %0d, PERF_ANALYSIS_CYCLES %0d, fit %0d for %0d lanes",
             pair_cycles, pair_slots, perf_analysis, fit_cycles, lanes);

    if (analysis > longint'(ANALYSIS_LIMIT))
      fail($sformatf("workload: analysis_cycles %0d over %0d", analysis, ANALYSIS_LIMIT));
    if (analysis < 1916000) fail($sformatf("workload: analysis_cycles %0d shorter than the frame", analysis));
    if (longint'(perf_analysis) > analysis || analysis - longint'(perf_analysis) > 4)
      fail($sformatf("workload: PERF_ANALYSIS_CYCLES %0d against %0d measured at the port", perf_analysis, analysis));
    if (pair_slots == 0) fail("workload: PERF_PAIR_SLOTS is zero");
    else if (longint'(pair_cycles) > 16 * longint'(pair_slots) || longint'(pair_cycles) < 15 * longint'(pair_slots))
      fail($sformatf("workload: feature_cycles %0d/%0d outside 15 to 16", pair_cycles, pair_slots));
    if (turn_cycles < 96 * 20) fail($sformatf("workload: %0d turn cycles for 96 band turns", turn_cycles));
    if (tail_cycles == 0) fail("workload: no tail cycles, though every face row ends with a lone group");
    if (longint'(pair_cycles) + longint'(turn_cycles) + longint'(tail_cycles) > analysis)
      fail($sformatf("workload: pair, turn and tail cycles %0d exceed analysis_cycles %0d",
                     longint'(pair_cycles) + longint'(turn_cycles) + longint'(tail_cycles), analysis));
    if (fit_cycles != fit_want)
      fail($sformatf("workload: fit_cycles %0d, expected %0d = 24,576 / %0d and a fill of %0d", fit_cycles, fit_want,
                     lanes, fit_want - (24576 + lanes - 1) / lanes));
  endtask

  // CASES
  // Without +all_cases the run takes frames that no other run analyzes, within the time that the runs may
  // take: no_face; face_edges, whose second frame resamples the eye band at the frame's far edge from the
  // face box of the first; and lanes, whose faces lie over PLANE3 and tie with a second face in lanes 1 to 3
  // of their groups, and whose last frames move the eye patches to other band columns and rows. The other
  // frames of the cases run with +all_cases.
  task automatic test_cases();
    string names[$] = '{"no_face", "face_edges", "lanes"};
    int first[$] = '{0, 0, 0};
    int limit[$] = '{1, 2, 8};
    logic [63:0] got;
    if ($test$plusargs("all_cases")) begin
      names = '{"face_center", "track", "no_face", "face_edges", "closed_eyes", "glints", "gaze", "one_eye", "lanes"};
      first = '{0, 0, 0, 0, 0, 0, 0, 0, 0};
      limit = '{8, 8, 8, 8, 8, 8, 8, 8, 8};
    end
    foreach (names[n]) begin
      start_case(names[n]);
      if (first[n] > 0 && expected_mem[first[n] - 1][15:0] !== 16'hB044)
        fail($sformatf("%s frame %0d does not leave the reset face box", names[n], first[n] - 1));
      for (int k = first[n]; k < case_frames && k < limit[n]; k++) begin
        string what = $sformatf("%s frame %0d", names[n], k);
        analyze_frame(k, what, with_frame(expected_mem[k], 2 * (k - first[n])), mask_mem[k], 1'b1, got);
        check_record_regs(got, what);
      end
      reg_expect(STREAM_ERRORS, stream_errors_sent, names[n]);
      reg_expect(FRAMES_DROPPED, 0, names[n]);
      reg_expect(RECORDS_DROPPED, 0, names[n]);
    end
  endtask

  // REGISTERS
  task automatic test_regs();
    logic [31:0] data;
    logic [63:0] got;
    longint at;
    int resp;
    logic [15:0] rw_addr[5] = '{CTRL, IRQ_ENABLE, BUDGET_INGEST, GAZE_X, GAZE_Y};
    logic [31:0] rw_mask[5] = '{32'h1, 32'h7, 32'h3F_FFFF, 32'hFF_FFFF, 32'hFF};
    logic [15:0] zero_addr[$] = '{COMMIT, IRQ_STATUS, GLINT_THRESHOLD, EYE_BIAS, RECORD_LO, RECORD_HI, 16'h0038,
                                  16'h003C, 16'h0080, 16'h00FC, 16'h0124, 16'h0200, 16'h0FFC, 16'h3000,
                                  16'h8000, 16'hFFFC};

    // reset values
    reg_expect(CTRL, 0, "reset");
    reg_expect(STATUS, 32'h3, "reset: idle and core ready");
    reg_expect(IRQ_ENABLE, 0, "reset");
    reg_expect(BUDGET_INGEST, 2000000, "reset");
    reg_expect(BUDGET_FACE, 3400000, "reset");
    reg_expect(BUDGET_EYE, 3780000, "reset");
    reg_expect(GAZE_X, 32'h0006_00FA, "reset");
    reg_expect(GAZE_Y, 0, "reset");
    foreach (zero_addr[i]) reg_expect(zero_addr[i], 0, "reset or unlisted");
    for (int a = 'h100; a <= 'h120; a += 4) reg_expect(16'(a), 0, "core register after reset");
    if (irq !== 1'b0) fail("irq high after reset");

    // read and write
    foreach (rw_addr[i]) begin
      reg_write(rw_addr[i], 32'hFFFF_FFFF);
      reg_expect(rw_addr[i], rw_mask[i], "all ones");
      reg_write(rw_addr[i], 32'hA5C3_5A3C);
      reg_expect(rw_addr[i], 32'hA5C3_5A3C & rw_mask[i], "pattern");
      reg_write(rw_addr[i], 32'h5A3C_A5C3);
      reg_expect(rw_addr[i], 32'h5A3C_A5C3 & rw_mask[i], "pattern");
      reg_write(rw_addr[i], 0);
      reg_expect(rw_addr[i], 0, "zero");
    end
    reg_write(BUDGET_FACE, 32'h0012_3456);
    reg_write(BUDGET_EYE, 32'h0021_4365);
    reg_expect(BUDGET_FACE, 32'h0012_3456, "BUDGET_FACE");
    reg_expect(BUDGET_EYE, 32'h0021_4365, "BUDGET_EYE");
    reg_expect(BUDGET_INGEST, 0, "BUDGET_INGEST beside");
    reg_write(BUDGET_FACE, 3400000);
    reg_write(BUDGET_EYE, 3780000);
    reg_write(BUDGET_INGEST, 2000000);
    reg_write(GAZE_X, 32'h0006_00FA);
    reg_expect(IRQ_ENABLE, 0, "IRQ_ENABLE beside");

    // read-only and reserved words ignore writes
    reg_write(STATUS, 32'hFFFF_FFFF);
    reg_expect(STATUS, 32'h3, "STATUS after a write");
    foreach (zero_addr[i]) begin
      if (zero_addr[i] == IRQ_STATUS) continue;
      reg_write(zero_addr[i], 32'hFFFF_FFFF);
      reg_expect(zero_addr[i], 0, "read-only or reserved after a write");
    end
    for (int a = 'h100; a <= 'h120; a += 4) begin
      reg_write(16'(a), 32'hFFFF_FFFF);
      reg_expect(16'(a), 0, "core register after a write");
    end
    reg_expect(CTRL, 0, "CTRL after the other writes");

    // back to back: a read in the data phase of a write to the same register
    wait_status(STATUS_COMMIT_BUSY, 1'b0, 200, "commit by the write of all ones");
    ahb_queue.delete();
    ahb_queue.push_back(transfer(1'b1, IRQ_ENABLE, 32'h5));
    ahb_queue.push_back(transfer(1'b0, IRQ_ENABLE, 0));
    ahb_queue.push_back(transfer(1'b1, GAZE_Y, 32'h12));
    ahb_queue.push_back(transfer(1'b0, GAZE_Y, 0));
    ahb_queue.push_back(transfer(1'b0, IRQ_ENABLE, 0));
    ahb_run();
    foreach (ahb_queue[i]) begin
      if (ahb_queue[i].resp != OKAY || ahb_queue[i].waits != 0)
        fail($sformatf("back to back: transfer %0d ended %s after %0d wait states", i, resp_name(ahb_queue[i].resp),
                       ahb_queue[i].waits));
    end
    check_value("back to back: IRQ_ENABLE", ahb_queue[1].rdata, 5);
    check_value("back to back: GAZE_Y", ahb_queue[3].rdata, 32'h12);
    check_value("back to back: IRQ_ENABLE again", ahb_queue[4].rdata, 5);

    // transfers that are not for the slave: another slave's wait states, hsel low, IDLE and BUSY
    ahb_queue.delete();
    ahb_queue.push_back(transfer(1'b1, CTRL, 1));
    ahb_queue[0].sel = 1'b0;
    ahb_queue[0].other_waits = 3;
    ahb_queue.push_back(transfer(1'b1, GAZE_Y, 32'h34));
    ahb_queue.push_back(transfer(1'b1, CTRL, 1));
    ahb_queue[2].trans = 2'b01;
    ahb_queue.push_back(transfer(1'b1, IRQ_ENABLE, 2));
    ahb_queue[3].trans = 2'b00;
    ahb_queue.push_back(transfer(1'b0, GAZE_Y, 0));
    ahb_run();
    if (ahb_queue[0].waits != 3) fail($sformatf("another slave's 3 wait states seen as %0d", ahb_queue[0].waits));
    check_value("GAZE_Y written during another slave's wait states", ahb_queue[4].rdata, 32'h34);
    reg_expect(CTRL, 0, "CTRL after writes not for the slave");
    reg_expect(IRQ_ENABLE, 5, "IRQ_ENABLE after an IDLE transfer");
    reg_write(IRQ_ENABLE, 0);
    reg_write(GAZE_Y, 0);

    // sizes other than 32 bits end with ERROR and change nothing
    for (int size = 0; size < 8; size++) begin
      if (size == 2) continue;
      ahb_single(1'b1, CTRL, 1, resp, data, 1'b0, 3'(size));
      if (resp != ERROR) fail($sformatf("size %0d write to CTRL ended %s", size, resp_name(resp)));
      ahb_single(1'b0, GAZE_X, 0, resp, data, 1'b0, 3'(size));
      if (resp != ERROR) fail($sformatf("size %0d read of GAZE_X ended %s", size, resp_name(resp)));
    end
    ahb_single(1'b0, FRAMES_DROPPED, 0, resp, data, 1'b0, 3'd1);
    if (resp != ERROR) fail($sformatf("halfword read of FRAMES_DROPPED ended %s", resp_name(resp)));
    reg_expect(CTRL, 0, "CTRL after sized writes");

    // an ERROR followed at once by a good transfer
    ahb_queue.delete();
    ahb_queue.push_back(transfer(1'b1, GAZE_Y, 32'h77, 3'd1));
    ahb_queue.push_back(transfer(1'b1, GAZE_Y, 32'h66));
    ahb_queue.push_back(transfer(1'b0, GAZE_Y, 0));
    ahb_run();
    if (ahb_queue[0].resp != ERROR || ahb_queue[1].resp != OKAY || ahb_queue[2].rdata !== 32'h66)
      fail($sformatf("ERROR then write: %s %s, GAZE_Y %h", resp_name(ahb_queue[0].resp),
                     resp_name(ahb_queue[1].resp), ahb_queue[2].rdata));
    reg_write(GAZE_Y, 0);

    // tables: each 32-bit write changes only its half, and every address bit picks its own word
    for (int m = 0; m < 2; m++) begin
      int words[11] = '{0, 1, 2, 4, 8, 16, 32, 64, 128, 256, 511};
      foreach (words[i]) begin
        table_write(m[0], words[i], 1'b0, {m[0] ? 8'hF1 : 8'hF0, 4'h0, 10'(words[i]), 10'(i)}, resp);
        if (resp != OKAY) fail($sformatf("FEAT%0d word %0d low write ended %s", m, words[i], resp_name(resp)));
        table_write(m[0], words[i], 1'b1, ~{m[0] ? 8'hF1 : 8'hF0, 4'h0, 10'(words[i]), 10'(i)}, resp);
        if (resp != OKAY) fail($sformatf("FEAT%0d word %0d high write ended %s", m, words[i], resp_name(resp)));
      end
      foreach (words[i]) table_expect(m[0], words[i], m ? loaded1[words[i]] : loaded0[words[i]], "table addresses");
      foreach (words[i]) begin
        table_write(m[0], words[i], 1'b0, 32'hCAFE_0000 + 32'(words[i]), resp);
        table_expect(m[0], words[i], m ? loaded1[words[i]] : loaded0[words[i]], "low half written");
        table_write(m[0], words[i], 1'b1, 32'hBEEF_0000 + 32'(words[i]), resp);
        table_expect(m[0], words[i], m ? loaded1[words[i]] : loaded0[words[i]], "high half written");
      end
    end
    ahb_single(1'b1, table_addr(1'b0, 8, 1'b0), 32'h1234_5678, resp, data, 1'b0, 3'd0);
    if (resp != ERROR) fail($sformatf("byte write to FEAT0 ended %s", resp_name(resp)));
    table_expect(1'b0, 8, loaded0[8], "FEAT0 word 8 after a byte write");

    // commit: COMMIT reads 0, and a set write right after it waits for the crossing
    ahb_queue.delete();
    ahb_queue.push_back(transfer(1'b1, GAZE_Y, 32'h21));
    ahb_queue.push_back(transfer(1'b1, COMMIT, 1));
    ahb_queue.push_back(transfer(1'b1, GAZE_Y, 32'h00));
    ahb_queue.push_back(transfer(1'b0, COMMIT, 0));
    ahb_queue.push_back(transfer(1'b0, GAZE_Y, 0));
    ahb_run();
    foreach (ahb_queue[i])
      if (ahb_queue[i].resp != OKAY) fail($sformatf("commit sequence: transfer %0d ended %s", i, resp_name(ahb_queue[i].resp)));
    check_value("COMMIT read", ahb_queue[3].rdata, 0);
    check_value("GAZE_Y written behind COMMIT", ahb_queue[4].rdata, 0);
    $display("regs: GAZE_Y write behind COMMIT took %0d wait states", ahb_queue[2].waits);
    wait_status(STATUS_COMMIT_BUSY, 1'b0, 200, "commit");

    // interrupt: an error record sets IRQ_STATUS bits 0 and 1
    set_enable(1'b1);
    wait_core(8);
    send_short_pair();
    get_record("error record", 20000, got, at);
    check_record("error record", got, error_record(0, FLAG_STREAM_ERROR), ALL_BITS);
    check_record_regs(got, "error record");
    reg_expect(STREAM_ERRORS, stream_errors_sent, "STREAM_ERRORS");
    reg_expect(STATUS, 32'h7, "STATUS with a record");

    send_short_pair();
    send_short_pair(159);
    get_record("second error record", 20000, got, at);
    check_record("second error record", got, error_record(2, FLAG_STREAM_ERROR), ALL_BITS);
    wait_hclk(40);
    reg_expect(IRQ_STATUS, 3, "IRQ_STATUS with enables clear");
    if (irq !== 1'b0) fail("irq high with IRQ_ENABLE clear");
    set_irq_enable(3'b010);
    wait_hclk(1);
    if (irq !== 1'b1) fail("irq low with IRQ_STATUS bit 1 enabled");
    reg_write(IRQ_STATUS, 32'h1);
    reg_expect(IRQ_STATUS, 2, "IRQ_STATUS after clearing bit 0");
    if (irq !== 1'b1) fail("irq fell when a disabled bit was cleared");
    reg_write(IRQ_STATUS, 32'h0);
    reg_expect(IRQ_STATUS, 2, "IRQ_STATUS after writing zero");
    set_irq_enable(3'b101);
    wait_hclk(1);
    if (irq !== 1'b0) fail("irq high with only bit 1 pending and disabled");
    reg_write(IRQ_STATUS, 32'hFFFF_FFFA);
    reg_expect(IRQ_STATUS, 0, "IRQ_STATUS after clearing bit 1");
    reg_expect(STREAM_ERRORS, stream_errors_sent, "STREAM_ERRORS");
    reg_expect(FRAMES_DROPPED, 0, "FRAMES_DROPPED");
    reg_expect(RECORDS_DROPPED, 0, "RECORDS_DROPPED");
    set_enable(1'b0);
  endtask

  // CORE RESET
  task automatic test_reset_core();
    logic [63:0] got, queued;
    logic [31:0] data;
    longint at, first;
    int resp, cut_resp, cut_word;
    int write_resp[64];
    logic [63:0] previous[64];
    bit beat_taken;

    read_case("face_center");
    write_config(30000, config_mem[1], config_mem[2], config_mem[3], config_mem[4]);
    set_irq_enable(3'b111);
    set_enable(1'b1);
    wait_core(8);
    set_write(4, 32'h0000_0003);
    for (int w = 96; w < 106; w++) begin
      table_write(1'b0, w, 1'b0, feat0_mem[w][31:0], resp);
      table_write(1'b0, w, 1'b1, feat0_mem[w][63:32], resp);
    end

    // a record waits in the queue
    res_ready = 1'b0;
    send_short_pair();
    wait_record_valid(20000);
    queued = res_data;
    check_record("queued record", queued, error_record(0, FLAG_STREAM_ERROR), ALL_BITS);
    set_enable(1'b0);
    wait_status(STATUS_IDLE, 1'b1, 1000, "enable cleared");

    // reset with both streams running and a table write in flight
    start_pair(0);
    wait_core(3000);
    cut_word = 100;
    fork
      table_write(1'b0, cut_word, 1'b0, ~feat0_mem[cut_word][31:0], cut_resp);
      begin
        wait_hclk(3);
        core_reset_assert();
      end
    join
    if (cut_resp != ERROR) fail($sformatf("table write cut by the core reset ended %s", resp_name(cut_resp)));
    stream_stop = 1'b1;
    wait_streams();
    wait_core(3);
    access_expect(1'b0, table_addr(1'b1, 5, 1'b0), 0, ERROR, "in core reset");
    access_expect(1'b1, table_addr(1'b1, 5, 1'b1), 0, ERROR, "in core reset");
    access_expect(1'b0, PERF_FIT_CYCLES, 0, ERROR, "in core reset");
    access_expect(1'b0, STREAM_ERRORS, 0, ERROR, "in core reset");
    wait_status(STATUS_CORE_READY, 1'b0, 20, "in core reset");
    reg_expect(CTRL, shadow_ctrl, "in core reset");
    reg_expect(IRQ_ENABLE, shadow_irq_enable, "in core reset");
    for (int i = 0; i < 5; i++) reg_expect(BUDGET_INGEST + 16'(4 * i), shadow_set[i], "in core reset");
    reg_write(IRQ_ENABLE, 3'b011);
    reg_expect(IRQ_ENABLE, 3'b011, "written in core reset");
    shadow_irq_enable = 3'b011;
    wait_core(5);

    // release: an AHB access and a beat on each stream in the first cycle after
    res_ready = 1'b1;
    core_reset_release();
    fork
      begin
        ahb_queue.delete();
        ahb_queue.push_back(transfer(1'b0, STREAM_ERRORS, 0));
        ahb_queue.push_back(transfer(1'b0, IRQ_ENABLE, 0));
        ahb_run(1'b0);
        if (ahb_queue[0].resp != ERROR)
          fail($sformatf("core-space read in the first hclk cycle after the core reset ended %s",
                         resp_name(ahb_queue[0].resp)));
        if (ahb_queue[1].resp != OKAY || ahb_queue[1].rdata !== 32'h3)
          fail($sformatf("register read in the first hclk cycle after the core reset: %s %h",
                         resp_name(ahb_queue[1].resp), ahb_queue[1].rdata));
        wait_status(STATUS_CORE_READY, 1'b1, 20, "core reset released");
        reg_expect(STREAM_ERRORS, 0, "first core-space read after the core reset");
      end
      begin
        wait_core(3);
        drive_beat(1'b1, 1'b1, 16'h1111, 1'b0, 1'b0);
        drive_beat(1'b0, 1'b1, 16'h2222, 1'b0, 1'b0);
        beat_taken = s_axis_plane_tready && s_axis_frame_tready;
        wait_core(1);
        drive_beat(1'b1, 1'b0, 0, 1'b0, 1'b0);
        drive_beat(1'b0, 1'b0, 0, 1'b0, 1'b0);
        if (!beat_taken) fail("beats in the first cycle after the core reset were not taken");
      end
    join
    expect_no_record("queue after the core reset", 200);

    // the cut write landed whole or not at all
    table_read(1'b0, cut_word, 1'b0, data, resp);
    if (resp != OKAY || (data !== feat0_mem[cut_word][31:0] && data !== ~feat0_mem[cut_word][31:0]))
      fail($sformatf("FEAT0 word %0d after the cut write: %s %h", cut_word, resp_name(resp), data));
    loaded0[cut_word][31:0] = data;
    table_expect(1'b0, cut_word - 1, loaded0[cut_word - 1], "beside the cut write");
    table_expect(1'b0, cut_word + 1, loaded0[cut_word + 1], "beside the cut write");

    // the committed ingest limit of 30,000 is gone: a stalled pair does not time out at it
    set_enable(1'b1);
    wait_core(8);
    stream_stop = 1'b0;
    stop_at_error = 1'b0;
    run_stream(1'b1, 0, 0, 0);
    run_stream(1'b0, 0, 0, 0, ERR_NONE, 0, 0, 2000);
    wait_streams();
    first = pair_first_cycle();
    reg_read(STATUS, data);
    if (data[STATUS_IDLE] || !data[STATUS_CORE_READY]) fail($sformatf("stalled ingest: STATUS %08h", data));
    expect_no_record("ingest limit back at its reset value", first + 45000 - cycle);
    core_reset();

    // the frame counter starts again at zero
    set_enable(1'b1);
    wait_core(8);
    send_short_pair();
    get_record("first pair after the core reset", 20000, got, at);
    check_record("first pair after the core reset", got, error_record(0, FLAG_STREAM_ERROR), ALL_BITS);

    // core reset in the middle of a sequence of table writes
    set_enable(1'b0);
    wait_status(STATUS_IDLE, 1'b1, 1000, "enable cleared");
    for (int i = 0; i < 64; i++) begin
      table_write(1'b1, 200 + i, 1'b0, 32'h0A11_0000 + 32'(i), resp);
      table_write(1'b1, 200 + i, 1'b1, 32'h0B22_0000 + 32'(i), resp);
      previous[i] = loaded1[200 + i];
    end
    fork
      for (int i = 0; i < 64; i++) begin
        logic [31:0] value = 32'h5EED_0000 + 32'(i);
        table_write(1'b1, 200 + i, i[0], value, write_resp[i]);
      end
      begin
        wait_hclk(150);
        core_reset_assert();
        wait_core(4);
        core_reset_release();
      end
    join
    wait_status(STATUS_CORE_READY, 1'b1, 20, "core reset in table writes");
    begin
      int cut = 0;
      int errors_seen = 0;
      for (int i = 0; i < 64; i++) begin
        if (write_resp[i] == ERROR) begin
          errors_seen++;
          if (errors_seen == 1) cut = i;
        end else if (write_resp[i] != OKAY) begin
          fail($sformatf("table write %0d ended %s", i, resp_name(write_resp[i])));
        end
      end
      if (errors_seen == 0) fail("no table write met the core reset");
      for (int i = 0; i < 64; i++) begin
        logic [63:0] word;
        logic [31:0] low, high;
        table_read(1'b1, 200 + i, 1'b0, low, resp);
        table_read(1'b1, 200 + i, 1'b1, high, resp);
        word = {high, low};
        if (i == cut && errors_seen > 0) begin
          logic [63:0] landed = previous[i];
          landed[i[0] * 32 +: 32] = 32'h5EED_0000 + 32'(i);
          if (word !== previous[i] && word !== landed)
            fail($sformatf("FEAT1 word %0d cut by the reset reads %016h", 200 + i, word));
          loaded1[200 + i] = word;
        end else if (word !== loaded1[200 + i]) begin
          fail($sformatf("FEAT1 word %0d reads %016h, expected %016h (R4)", 200 + i, word, loaded1[200 + i]));
        end
      end
      $display("reset_core: %0d table writes ended with ERROR, first at write %0d", errors_seen, cut);
    end
  endtask

  // AHB RESET
  task automatic test_reset_ahb();
    logic [63:0] got;
    longint at;

    start_case("glints");
    set_enable(1'b0);

    // idle core: cut a table read at each point of its crossing
    for (int delay = 0; delay < 16; delay++) begin
      int word_cut = 10 + delay;
      int word_next = 40 + delay;
      int cut_resp;
      logic [31:0] cut_data;
      fork
        table_read(1'b0, word_cut, delay[0], cut_data, cut_resp);
        begin
          wait_hclk(delay + 1);
          ahb_reset_pulse(2);
        end
      join
      if (cut_resp == OKAY && cut_data !== loaded0[word_cut][delay[0] * 32 +: 32])
        fail($sformatf("read completed before hresetn returned %h", cut_data));
      if (cut_resp == ERROR) fail("read cut by hresetn ended with ERROR before the reset");

      // first cycle after hresetn: write and read back a register, then a table read
      ahb_queue.delete();
      ahb_queue.push_back(transfer(1'b1, IRQ_ENABLE, 32'h5));
      ahb_queue.push_back(transfer(1'b0, IRQ_ENABLE, 0));
      ahb_queue.push_back(transfer(1'b0, GAZE_X, 0));
      ahb_queue.push_back(transfer(1'b0, table_addr(1'b0, word_next, 1'b1), 0));
      ahb_run(1'b1);
      if (ahb_queue[0].resp != OKAY || ahb_queue[1].resp != OKAY || ahb_queue[1].rdata !== 32'h5)
        fail($sformatf("delay %0d: first transfers after hresetn: %s %s IRQ_ENABLE %h", delay,
                       resp_name(ahb_queue[0].resp), resp_name(ahb_queue[1].resp), ahb_queue[1].rdata));
      if (ahb_queue[2].rdata !== 32'h0006_00FA) fail($sformatf("GAZE_X %h after hresetn", ahb_queue[2].rdata));
      if (ahb_queue[3].resp != OKAY || ahb_queue[3].rdata !== loaded0[word_next][63:32])
        fail($sformatf("delay %0d: table read after hresetn ended %s with %h, expected %h (stale acknowledge?)",
                       delay, resp_name(ahb_queue[3].resp), ahb_queue[3].rdata, loaded0[word_next][63:32]));
      shadow_irq_enable = 5;
    end
    reg_expect(CTRL, 0, "after hresetn");
    reg_expect(IRQ_STATUS, 0, "after hresetn");

    // hresetn while the core analyzes: records keep flowing
    case_config();
    set_irq_enable(3'b111);
    set_enable(1'b1);
    wait_core(8);
    start_pair(0);
    wait_core(2000);
    for (int pulse = 0; pulse < 6; pulse++) begin
      int cut_resp;
      logic [31:0] cut_data;
      fork
        if (pulse[0]) table_read(1'b1, 3, 1'b0, cut_data, cut_resp);
        else ahb_single(1'b0, PERF_PAIR_SLOTS, 0, cut_resp, cut_data);
        begin
          wait_hclk(2 * pulse + 1);
          ahb_reset_pulse(1 + pulse % 3);
        end
      join
      ahb_queue.delete();
      ahb_queue.push_back(transfer(1'b1, GAZE_Y, 32'h42));
      ahb_queue.push_back(transfer(1'b0, GAZE_Y, 0));
      ahb_queue.push_back(transfer(1'b0, STREAM_ERRORS, 0));
      ahb_queue.push_back(transfer(1'b0, FRAMES_DROPPED, 0));
      ahb_run(1'b1);
      if (ahb_queue[1].rdata !== 32'h42) fail($sformatf("GAZE_Y %h after hresetn", ahb_queue[1].rdata));
      for (int i = 2; i < 4; i++)
        if (ahb_queue[i].resp != OKAY || ahb_queue[i].rdata !== 0)
          fail($sformatf("pulse %0d: core register read after hresetn ended %s with %h", pulse,
                         resp_name(ahb_queue[i].resp), ahb_queue[i].rdata));
      access_expect(1'b0, table_addr(1'b1, 3, 1'b0), 0, ERROR, "table read during the analysis");
      wait_core(1500);
    end
    reg_write(GAZE_Y, 0);
    wait_streams();
    send_pair(0);
    get_record("analysis across hresetn", ANALYSIS_LIMIT, got, at);
    check_record("analysis across hresetn", got, expected_mem[0], mask_mem[0]);
    check_record_regs(got, "analysis across hresetn");
    check_slots(0, "analysis across hresetn");

    // hresetn cleared the enable: the next even pair is not analyzed
    reg_expect(CTRL, 0, "enable after hresetn");
    start_pair(0);
    expect_idle_during_streams("even pair after hresetn cleared the enable");
    expect_no_record("even pair after hresetn cleared the enable", 2000);
    reg_expect(FRAMES_DROPPED, 0, "disabled pair");
  endtask

  // STREAM ERRORS
  task automatic stream_error_case(input string what, input bit on_plane, input int kind, input int line,
                                   input int beat);
    logic [63:0] got;
    longint at;
    core_reset();
    case_config();
    clear_irq();
    send_error_pair(on_plane, kind, line, beat);
    get_record(what, 40000, got, at);
    check_record(what, got, error_record(0, FLAG_STREAM_ERROR), ALL_BITS);
    check_record_regs(got, what);
  endtask

  // NEXT FRAMES
  // Beats and errors belong to the frame that they lie in. A frame of the next pair that starts while the
  // analyzed pair is still in ingest, or an error on the first beats after its last one, leaves the
  // analyzed pair's record as it is. after < 0 starts the next frame on the stream that ends first at once
  // after its frame, else the next plane frame's first beat is taken after cycles after the pair's last beat.
  task automatic next_frame_case(input string what, input int plane_period, input bit next_on_plane,
                                 input int next_kind, input int next_line, input int next_beat, input int after);
    logic [63:0] got;
    longint at, target;
    core_reset();
    case_config();
    clear_irq();
    stream_stop = 1'b0;
    stop_at_error = 1'b0;
    run_stream(1'b1, 0, plane_period, 0);
    run_stream(1'b0, 0, 0, 0);
    if (after < 0) begin
      wait_done(next_on_plane ? SERVICE_PLANE_SOURCE : SERVICE_FRAME_SOURCE);
      run_stream(next_on_plane, 1, 0, 0, next_kind, next_line, next_beat);
    end else begin
      wait_done(SERVICE_PLANE_SOURCE);
      target = frame_first_cycle + FRAME_BEATS - 1 + after;
      wait_until(target - 2);
      run_stream(1'b1, 1, 0, 0, next_kind, next_line, next_beat);
    end
    wait_streams();
    if (after >= 0 && plane_first_cycle != target)
      fail($sformatf("%s: the next frame started %0d cycles after the last beat", what,
                     plane_first_cycle - (frame_first_cycle + FRAME_BEATS - 1)));
    get_record(what, ANALYSIS_LIMIT, got, at);
    check_record(what, got, expected_mem[0], mask_mem[0]);
    check_record_regs(got, what);
  endtask

  task automatic test_stream_errors();
    logic [63:0] got;
    logic [31:0] data;
    longint at, first;

    start_case("track");

    stream_error_case("short plane line", 1'b1, ERR_SHORT, 5, 40);
    reg_expect(STREAM_ERRORS, stream_errors_sent, "short line");
    stream_error_case("long frame line", 1'b0, ERR_LONG, 7, 1);
    reg_expect(STREAM_ERRORS, stream_errors_sent, "long line");
    stream_error_case("short frame line", 1'b0, ERR_SHORT, 239, 159);
    reg_expect(STREAM_ERRORS, stream_errors_sent, "short last line");
    stream_error_case("extra plane line", 1'b1, ERR_EXTRA, 0, 0);
    reg_expect(STREAM_ERRORS, stream_errors_sent, "extra line");
    stream_error_case("tuser inside the plane frame", 1'b1, ERR_TUSER, 10, 0);
    wait_core(6000);
    reg_read(STREAM_ERRORS, data);
    if (data != stream_errors_sent && data != stream_errors_sent + 1)
      fail($sformatf("tuser inside a frame: STREAM_ERRORS %0d, expected %0d or one more for the lone start", data,
                     stream_errors_sent));

    // stream stops mid-frame: timeout at the ingest limit
    core_reset();
    set_write(0, 50000);
    commit();
    clear_irq();
    stream_stop = 1'b0;
    stop_at_error = 1'b0;
    run_stream(1'b1, 0, 0, 0);
    run_stream(1'b0, 0, 0, 0, ERR_NONE, 0, 0, 20000);
    wait_streams();
    first = pair_first_cycle();
    get_record("stream stopped", 60000, got, at);
    check_record("stream stopped", got, error_record(0, FLAG_TIMEOUT), ALL_BITS);
    if (at - first < 50000 || at - first > 50100)
      fail($sformatf("timeout record %0d cycles after the first pixel, limit 50000", at - first));
    check_record_regs(got, "stream stopped");
    reg_expect(STREAM_ERRORS, 0, "timeout");
    set_write(0, config_mem[0]);
    commit();

    // offset starts: the plane's start 5,000 cycles after the frame's does not pair
    core_reset();
    case_config();
    clear_irq();
    stream_stop = 1'b0;
    stop_at_error = 1'b0;
    run_stream(1'b1, 0, 0, 5000);
    run_stream(1'b0, 0, 0, 0);
    get_record("plane start 5000 cycles late", 20000, got, at);
    check_record("plane start 5000 cycles late", got, error_record(0, FLAG_STREAM_ERROR), ALL_BITS);
    wait_streams();
    if (at - frame_first_cycle < 4096 || at - frame_first_cycle > 4096 + 200)
      fail($sformatf("pairing error record %0d cycles after the frame's start", at - frame_first_cycle));
    check_record_regs(got, "plane start 5000 cycles late");
    wait_core(5000);
    reg_expect(STREAM_ERRORS, stream_errors_sent + 2, "pairing errors of both lone starts");

    // the next correct pair is pair 2, analyzed with the reset face box
    analyze_frame(0, "pair after the pairing errors", with_frame(expected_mem[0], 2), mask_mem[0], 1'b1, got);
    check_record_regs(got, "pair after the pairing errors");
    reg_expect(STREAM_ERRORS, stream_errors_sent + 2, "after a good pair");

    // tlast with tuser on an analyzed frame's first beat, on the first start and on the partner's
    stream_error_case("tlast on the first beat of the plane", 1'b1, ERR_SHORT, 0, 1);
    core_reset();
    case_config();
    clear_irq();
    stream_stop = 1'b0;
    stop_at_error = 1'b1;
    run_stream(1'b0, 0, 0, 0);
    run_stream(1'b1, 0, 0, 100, ERR_SHORT, 0, 1);
    wait_streams();
    get_record("tlast on the first beat of the partner plane", 40000, got, at);
    check_record("tlast on the first beat of the partner plane", got, error_record(0, FLAG_STREAM_ERROR), ALL_BITS);
    check_record_regs(got, "tlast on the first beat of the partner plane");

    // an error on the next plane frame's first beat, one and two cycles after the analyzed pair's last beat
    next_frame_case("next plane's first beat with tlast 1 cycle after the last beat", 0, 1'b1, ERR_SHORT, 0, 1, 1);
    next_frame_case("next plane's first beat with tlast 2 cycles after the last beat", 0, 1'b1, ERR_SHORT, 0, 1, 2);

    // the next plane frame while the frame stream still carries the analyzed frame, clean and with an error
    next_frame_case("next plane frame during the ingest", 0, 1'b1, ERR_NONE, 0, 0, -1);
    next_frame_case("next plane frame with a short line during the ingest", 0, 1'b1, ERR_SHORT, 5, 40, -1);

    // the next frame on the frame stream while a slow plane stream still carries the analyzed plane
    next_frame_case("next frame-stream frame during the ingest", 500, 1'b0, ERR_NONE, 0, 0, -1);
  endtask

  // BACK-PRESSURE
  task automatic test_backpressure();
    logic [63:0] got;
    logic [31:0] data;
    longint at;

    start_case("one_eye");
    res_ready = 1'b0;

    // pair 2 starts while pair 0 is analyzed, so it is dropped and counted
    send_pair(0);
    send_pair(0);
    send_pair(0);
    wait_record_valid(ANALYSIS_LIMIT);
    check_record("first queued record", res_data, expected_mem[0], mask_mem[0]);
    reg_expect(FRAMES_DROPPED, 1, "even pair during an analysis");

    send_short_pair();
    send_short_pair();
    at = hcycle;
    do begin
      reg_read(RECORD_LO, data);
      reg_read(RECORD_HI, data);
    end while (data[31:24] != 4 && hcycle - at < 2000);
    check_value("RECORD_HI of the second record", data, error_record(4, FLAG_STREAM_ERROR) >> 32);
    send_short_pair();
    send_short_pair();
    at = hcycle;
    do begin
      reg_read(RECORD_LO, data);
      reg_read(RECORD_HI, data);
    end while (data[31:24] != 6 && hcycle - at < 2000);
    reg_expect(RECORD_LO, 0, "dropped record");
    reg_expect(RECORD_HI, error_record(6, FLAG_STREAM_ERROR) >> 32, "dropped record");
    reg_expect(RECORDS_DROPPED, 1, "queue full");
    reg_expect(STREAM_ERRORS, stream_errors_sent, "back-pressure");
    reg_expect(IRQ_STATUS, 7, "record dropped");
    if (irq !== 1'b1) fail("irq low with a dropped record");
    check_record("record held under back-pressure", res_data, expected_mem[0], mask_mem[0]);

    wait_core(500);
    res_ready = 1'b1;
    get_record("first drained", 10, got, at);
    check_record("first drained", got, expected_mem[0], mask_mem[0]);
    get_record("second drained", 10, got, at);
    check_record("second drained", got, error_record(4, FLAG_STREAM_ERROR), ALL_BITS);
    expect_no_record("after draining", 200);
    clear_irq();
    reg_expect(IRQ_STATUS, 0, "cleared");
    reg_expect(RECORDS_DROPPED, 1, "after draining");
    reg_expect(FRAMES_DROPPED, 1, "after draining");
  endtask

  // TABLE ACCESS WHILE THE ENGINE RUNS
  // Enable is cleared as a start of frame arrives, and a table write follows at once. Either the pair is
  // analyzed in full with the old table and the write ends with ERROR, or the pair is not analyzed.
  task automatic test_table_busy();
    logic [63:0] got;
    logic [31:0] data;
    longint at;
    int resp;
    int offsets[2] = '{-1, 20};
    logic [31:0] threshold_old;

    start_case("closed_eyes");
    threshold_old = feat1_mem[448][31:0];

    foreach (offsets[i]) begin
      longint start;
      int write_resp;
      bit analyzed;
      core_reset();
      case_config();
      set_enable(1'b1);
      wait_core(20);
      start = cycle + 20;
      fork
        begin
          while (cycle + 1 < start) wait_core(1);
          start_pair(0);
        end
        begin
          while (cycle < start + offsets[i] - 3) wait_core(1);
          set_enable(1'b0);
          table_write(1'b1, 448, 1'b0, 32'h0000_7FFF, write_resp);
        end
      join
      if (write_resp == ERROR) begin
        // the analysis runs: every table access ends with ERROR, core registers are served
        access_expect(1'b0, table_addr(1'b0, 384, 1'b0), 0, ERROR, "table read during the analysis");
        reg_read(FRAMES_DROPPED, data);
        wait_streams();
        while (record_queue.size() == 0 && cycle - pair_first_cycle() < ANALYSIS_LIMIT) begin
          table_write(1'b1, 449, 1'b1, feat1_mem[449][63:32], resp);
          if (resp == OKAY) begin
            wait_core(100);
            if (record_queue.size() == 0) fail("table write served while the analysis runs");
          end else if (resp != ERROR) begin
            fail($sformatf("table write during the analysis ended %s", resp_name(resp)));
          end
          wait_core(20000);
        end
        get_record("analysis with the old table", ANALYSIS_LIMIT, got, at);
        check_record("analysis with the old table", got, expected_mem[0], mask_mem[0]);
        check_slots(0, "analysis with the old table");
        wait_status(STATUS_IDLE, 1'b1, 1000, "after the analysis");
        table_expect(1'b1, 448, feat1_mem[448], "after the refused write");
        table_write(1'b1, 448, 1'b0, 32'h0000_7FFF, write_resp);
        if (write_resp != OKAY) fail($sformatf("table write after STATUS.idle ended %s", resp_name(write_resp)));
        analyzed = 1'b1;
      end else if (write_resp == OKAY) begin
        expect_idle_during_streams("pair after the table write");
        expect_no_record("table written, so the pair is not analyzed", 2000);
        analyzed = 1'b0;
      end else begin
        fail($sformatf("table write after clearing the enable ended %s", resp_name(write_resp)));
        wait_streams();
      end
      $display("table_busy: enable cleared %0d cycles from the start of frame, pair %s", offsets[i],
               analyzed ? "analyzed" : "not analyzed");
      table_expect(1'b1, 448, {feat1_mem[448][63:32], 32'h0000_7FFF}, "written after idle");
      table_write(1'b1, 448, 1'b0, threshold_old, resp);
      if (resp != OKAY) fail("restoring the threshold");
    end
  endtask

  // BUDGET LIMIT
  // With every window passing every feature, the face limit cuts the face pass. Windows that finished
  // before it are candidates, so a face is found and the eye pass and both fits still run.
  task automatic test_budget();
    logic [63:0] got;
    logic [31:0] perf_analysis;
    longint at, first, analysis;
    start_case("pass_all");
    send_pair(0);
    first = pair_first_cycle();
    send_pair(0);
    get_record("pass_all", ANALYSIS_LIMIT, got, at);
    analysis = at - first;
    check_record("pass_all", got, expected_mem[0], mask_mem[0]);
    $display("budget: %s after %0d cycles, face limit %0d, eye limit %0d", describe(got), analysis, config_mem[1],
             config_mem[2]);
    if (!got[FLAG_BUDGET]) fail("pass_all: record without the budget flag");
    if (!got[15]) fail("pass_all: no face, though windows finished every stage before the face limit");
    if (analysis < longint'(config_mem[1]))
      fail($sformatf("pass_all ended %0d cycles after the first pixel, before the face limit", analysis));
    check_record_regs(got, "pass_all");
    reg_read(PERF_ANALYSIS_CYCLES, perf_analysis);

    // eye windows wholly inside the box mapped to the band, around the reset face box (68, 48)
    begin
      int left = 4 * (int'(got[7:0]) - 68);
      int top = 4 * (int'(got[14:8]) - 48 - 4);
      int x_low = left > 0 ? left : 0;
      int x_high = left + 72 < 72 ? left + 72 : 72;
      int y_low = top > 0 ? top : 0;
      int y_high = top + 80 < 16 ? top + 80 : 16;
      bit rows = y_low <= y_high;
      bit want_left = rows && x_low <= (x_high < 35 ? x_high : 35);
      bit want_right = rows && (x_low > 36 ? x_low : 36) <= x_high;
      if (got[51] !== want_left || got[52] !== want_right)
        fail($sformatf("pass_all: eyes %b/%b for a face at %0d,%0d, every eye window passing, expected %b/%b",
                       got[51], got[52], got[7:0], got[14:8], want_left, want_right));
      if ((want_left || want_right) && analysis < longint'(config_mem[1]) + 24576 / 12)
        fail($sformatf("pass_all ended %0d cycles after the first pixel, too soon after the face limit for a fit",
                       analysis));
    end
    if (analysis > longint'(config_mem[2] < 3780000 ? config_mem[2] : 3780000) + 20000)
      fail($sformatf("pass_all ended %0d cycles after the first pixel, past the eye limit and its margin", analysis));
    if (longint'(perf_analysis) > analysis || analysis - longint'(perf_analysis) > 4)
      fail($sformatf("PERF_ANALYSIS_CYCLES %0d against %0d at the port", perf_analysis, analysis));

    // eye limit: face_center with every eye stage threshold at -32768, so that the eye pass runs long
    begin
      longint eye_limit = 250000;
      start_case("face_center");
      for (int s = 0; s < 32; s++) feat1_mem[480 + s] = 64'h8000;
      load_tables();
      set_write(2, eye_limit);
      commit();
      send_pair(0);
      first = pair_first_cycle();
      send_pair(0);
      get_record("eye pass at its limit", ANALYSIS_LIMIT, got, at);
      analysis = at - first;
      $display("budget: %s after %0d cycles, eye limit %0d", describe(got), analysis, eye_limit);
      check_record("eye pass at its limit", got, expected_mem[0], 64'hFF00_0000_0000_FFFF);
      if (!got[FLAG_BUDGET]) fail("eye pass at its limit: record without the budget flag");
      if (got[FLAG_STREAM_ERROR] || got[FLAG_TIMEOUT]) fail("eye pass at its limit: error flags");
      if (analysis < eye_limit || analysis > eye_limit + 20000)
        fail($sformatf("eye pass at its limit: record %0d cycles after the first pixel, limit %0d and 20,000 of margin",
                       analysis, eye_limit));
      check_record_regs(got, "eye pass at its limit");
    end
  endtask

  // CONFIGURATION SET AND RECORD READS
  task automatic test_commit_torn();
    localparam logic [31:0] LOW_X = 32'h0080_8080;     // region 7 with any eye
    localparam logic [31:0] LOW_Y = 32'h0000_0080;
    logic [63:0] got, record_2;
    logic [31:0] data, low, high;
    longint at;

    start_case("gaze");
    if (!(expected_mem[1][51] | expected_mem[1][52]) || expected_mem[1][50:48] == 7)
      fail("gaze frame 1 cannot tell the two sets apart");

    // The first analysis takes frame 3, whose right pupil wins narrowly over the next candidate, so that an
    // error in any partial score of the fit moves it. Frame 2 leaves the reset face box, so frame 3 expects
    // the same record after a reset.
    if (expected_mem[2][15:0] !== 16'hB044) fail("gaze frame 2 does not leave the reset face box");

    // written without commit before the start, committed during the analysis: neither applies to it
    set_write(3, LOW_X);
    start_pair(3);
    wait_core(1000);
    set_write(4, LOW_Y);
    ahb_queue.delete();
    ahb_queue.push_back(transfer(1'b1, COMMIT, 1));
    ahb_queue.push_back(transfer(1'b1, GAZE_X, config_mem[3]));
    ahb_queue.push_back(transfer(1'b1, GAZE_Y, config_mem[4]));
    ahb_run();
    foreach (ahb_queue[i])
      if (ahb_queue[i].resp != OKAY) fail($sformatf("commit with set writes behind: transfer %0d ended %s", i,
                                                    resp_name(ahb_queue[i].resp)));
    shadow_set[3] = config_mem[3];
    shadow_set[4] = config_mem[4];
    wait_streams();
    send_pair(3);
    get_record("set committed before the pair", ANALYSIS_LIMIT, got, at);
    check_record("set committed before the pair", got, with_frame(expected_mem[3], 0), mask_mem[3]);
    check_slots(3, "set committed before the pair");

    // the set committed during that analysis applies to the next; the writes behind the commit do not
    send_pair(1);
    send_pair(1);
    get_record("set committed during the last analysis", ANALYSIS_LIMIT, got, at);
    check_record("set committed during the last analysis", got, expected_mem[1], mask_mem[1] & ~GAZE_FIELD);
    check_value("set committed during the last analysis: gaze", got[50:48], 7);
    record_2 = got;
    check_record_regs(got, "set committed during the last analysis");
    check_slots(1, "set committed during the last analysis");

    // RECORD_LO holds the high word while a new record arrives
    send_short_pair();
    reg_read(RECORD_LO, low);
    send_short_pair();
    get_record("record between the two reads", 20000, got, at);
    check_record("record between the two reads", got, error_record(4, FLAG_STREAM_ERROR), ALL_BITS);
    at = hcycle;
    do reg_read(IRQ_STATUS, data); while (!data[1] && hcycle - at < 400);
    reg_read(RECORD_HI, high);
    if ({high, low} !== record_2)
      fail($sformatf("RECORD_LO then RECORD_HI across a new record: %08h_%08h, record %016h", high, low, record_2));
    reg_expect(RECORD_LO, 32'h0, "newest record");
    reg_expect(RECORD_HI, error_record(4, FLAG_STREAM_ERROR) >> 32, "newest record");
    clear_irq();
  endtask
