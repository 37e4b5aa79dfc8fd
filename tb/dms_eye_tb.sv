`timescale 1ns / 1ps

module dms_eye_tb;

  // SIZES AND MAP
  localparam int PLANE_BEATS = 9600;
  localparam int FRAME_BEATS = 38400;
  localparam int MAX_FRAMES = 8;
  localparam int LINE_PERIOD_60FPS = 7986;             // 240 frame lines in 1,916,667 cycles
  localparam int ANALYSIS_LIMIT = 3800000;

  localparam logic [15:0] CTRL = 16'h0000;
  localparam logic [15:0] COMMIT = 16'h0004;
  localparam logic [15:0] STATUS = 16'h0008;
  localparam logic [15:0] IRQ_STATUS = 16'h000C;
  localparam logic [15:0] IRQ_ENABLE = 16'h0010;
  localparam logic [15:0] BUDGET_INGEST = 16'h0014;
  localparam logic [15:0] BUDGET_FACE = 16'h0018;
  localparam logic [15:0] BUDGET_EYE = 16'h001C;
  localparam logic [15:0] GAZE_X = 16'h0020;
  localparam logic [15:0] GAZE_Y = 16'h0024;
  localparam logic [15:0] GLINT_THRESHOLD = 16'h0028;
  localparam logic [15:0] EYE_BIAS = 16'h002C;
  localparam logic [15:0] RECORD_LO = 16'h0030;
  localparam logic [15:0] RECORD_HI = 16'h0034;
  localparam logic [15:0] PERF_PAIR_CYCLES = 16'h0100;
  localparam logic [15:0] PERF_PAIR_SLOTS = 16'h0104;
  localparam logic [15:0] PERF_TURN_CYCLES = 16'h0108;
  localparam logic [15:0] PERF_TAIL_CYCLES = 16'h010C;
  localparam logic [15:0] PERF_FIT_CYCLES = 16'h0110;
  localparam logic [15:0] PERF_ANALYSIS_CYCLES = 16'h0114;
  localparam logic [15:0] FRAMES_DROPPED = 16'h0118;
  localparam logic [15:0] RECORDS_DROPPED = 16'h011C;
  localparam logic [15:0] STREAM_ERRORS = 16'h0120;
  localparam logic [15:0] FEAT0_BASE = 16'h1000;
  localparam logic [15:0] FEAT1_BASE = 16'h2000;

  localparam int STATUS_IDLE = 0;
  localparam int STATUS_CORE_READY = 1;
  localparam int STATUS_RECORD = 2;
  localparam int STATUS_COMMIT_BUSY = 3;

  localparam int FLAG_BUDGET = 53;
  localparam int FLAG_STREAM_ERROR = 54;
  localparam int FLAG_TIMEOUT = 55;
  localparam logic [63:0] GAZE_FIELD = 64'h0007_0000_0000_0000;
  localparam logic [63:0] ALL_BITS = '1;

  // stream error kinds
  localparam int ERR_NONE = 0;
  localparam int ERR_SHORT = 1;                         // tlast early on one line
  localparam int ERR_LONG = 2;                          // extra beats before tlast on one line
  localparam int ERR_TUSER = 3;                         // tuser on the first beat of a later line
  localparam int ERR_EXTRA = 4;                         // one line after the last line

  // AHB responses seen by the master
  localparam int OKAY = 0;
  localparam int ERROR = 1;
  localparam int ABANDONED = 2;

  // CLOCKS, RESETS AND PORTS
  real period_ns = 8.695;

  logic clk_core = 1'b0;
  logic hclk = 1'b0;
  logic rst_core_n = 1'b1;                // both resets fall at 1 ns, so their falling edges act
  logic hresetn = 1'b1;

  logic [15:0] s_axis_plane_tdata = '0;
  logic        s_axis_plane_tvalid = 1'b0;
  logic        s_axis_plane_tready;
  logic        s_axis_plane_tlast = 1'b0;
  logic        s_axis_plane_tuser = 1'b0;
  logic [15:0] s_axis_frame_tdata = '0;
  logic        s_axis_frame_tvalid = 1'b0;
  logic        s_axis_frame_tready;
  logic        s_axis_frame_tlast = 1'b0;
  logic        s_axis_frame_tuser = 1'b0;

  logic [63:0] res_data;
  logic        res_valid;
  logic        res_ready = 1'b1;

  logic        hsel = 1'b0;
  logic [15:0] haddr = '0;
  logic [1:0]  htrans = 2'b00;
  logic        hwrite = 1'b0;
  logic [2:0]  hsize = 3'd2;
  logic [31:0] hwdata = '0;
  logic        hready;
  logic        hreadyout;
  logic        hresp;
  logic [31:0] hrdata;
  logic        irq;

  logic       scan_en = 1'b0;
  logic       test_mode = 1'b0;
  logic [7:0] scan_in = '0;
  logic [7:0] scan_out;

  // The data phase of another slave sets hready on its own.
  logic owner_dut = 1'b0;
  logic other_ready = 1'b1;
  assign hready = owner_dut ? hreadyout : other_ready;

  dms_eye dut (
    .clk_core            (clk_core),
    .rst_core_n          (rst_core_n),
    .hclk                (hclk),
    .hresetn             (hresetn),
    .s_axis_plane_tdata  (s_axis_plane_tdata),
    .s_axis_plane_tvalid (s_axis_plane_tvalid),
    .s_axis_plane_tready (s_axis_plane_tready),
    .s_axis_plane_tlast  (s_axis_plane_tlast),
    .s_axis_plane_tuser  (s_axis_plane_tuser),
    .s_axis_frame_tdata  (s_axis_frame_tdata),
    .s_axis_frame_tvalid (s_axis_frame_tvalid),
    .s_axis_frame_tready (s_axis_frame_tready),
    .s_axis_frame_tlast  (s_axis_frame_tlast),
    .s_axis_frame_tuser  (s_axis_frame_tuser),
    .res_data            (res_data),
    .res_valid           (res_valid),
    .res_ready           (res_ready),
    .hsel                (hsel),
    .haddr               (haddr),
    .htrans              (htrans),
    .hwrite              (hwrite),
    .hsize               (hsize),
    .hwdata              (hwdata),
    .hready              (hready),
    .hreadyout           (hreadyout),
    .hresp               (hresp),
    .hrdata              (hrdata),
    .irq                 (irq),
    .scan_en             (scan_en),
    .test_mode           (test_mode),
    .scan_in             (scan_in),
    .scan_out            (scan_out)
  );

  int port_violations;

  dms_eye_port_checker port_checker (
    .clk_core     (clk_core),
    .rst_core_n   (rst_core_n),
    .hclk         (hclk),
    .hresetn      (hresetn),
    .plane_tready (s_axis_plane_tready),
    .frame_tready (s_axis_frame_tready),
    .res_data     (res_data),
    .res_valid    (res_valid),
    .res_ready    (res_ready),
    .hsel         (hsel),
    .htrans       (htrans),
    .hready       (hready),
    .hreadyout    (hreadyout),
    .hresp        (hresp),
    .irq          (irq),
    .violations   (port_violations)
  );

  // A delay whose value is known only at run time slows every time step of the simulation, so the clock is
  // made of constant delays: 8.695 ns directly, any other period bit by bit in picoseconds.
  task automatic delay_ps(input int value);
    if (value[0]) #0.001;
    if (value[1]) #0.002;
    if (value[2]) #0.004;
    if (value[3]) #0.008;
    if (value[4]) #0.016;
    if (value[5]) #0.032;
    if (value[6]) #0.064;
    if (value[7]) #0.128;
    if (value[8]) #0.256;
    if (value[9]) #0.512;
    if (value[10]) #1.024;
    if (value[11]) #2.048;
    if (value[12]) #4.096;
    if (value[13]) #8.192;
    if (value[14]) #16.384;
    if (value[15]) #32.768;
    if (value[16]) #65.536;
  endtask

  initial begin
    int period_ps, low_ps;
    void'($value$plusargs("period_ns=%f", period_ns));
    period_ps = int'(period_ns * 1000.0);
    low_ps = period_ps / 2;
    if (period_ps < 2 || period_ps >= 262144) $fatal(1, "clk_core period %0.3f ns out of range", period_ns);
    if (period_ps == 8695) begin
      forever begin
        #4.348 clk_core = 1'b1;
        #4.347 clk_core = 1'b0;
      end
    end else begin
      forever begin
        delay_ps(period_ps - low_ps);
        clk_core = 1'b1;
        delay_ps(low_ps);
        clk_core = 1'b0;
      end
    end
  end

  // hclk starts at an unrelated phase
  initial begin
    #3.3;
    forever #5.0 hclk = ~hclk;
  end

  longint cycle = 0;                     // clk_core edges
  longint hcycle = 0;                    // hclk edges
  always @(posedge clk_core) cycle <= cycle + 1;
  always @(posedge hclk) hcycle <= hcycle + 1;

  // CHECKS
  // CHECKS
  int errors = 0;
  string test_name = "workload";
  string case_root = "tests/cases";

  task automatic fail(input string text);
    errors++;
    $error("%s (clk_core cycle %0d)", text, cycle);
  endtask

  task automatic check_value(input string what, input logic [63:0] got, input logic [63:0] want);
    if (got !== want) fail($sformatf("%s: got 0x%0h, expected 0x%0h", what, got, want));
  endtask

  function automatic string describe(input logic [63:0] r);
    string face, left, right;
    face = $sformatf("face %0d,%0d valid %0d", r[7:0], r[14:8], r[15]);
    left = $sformatf("left %0d,%0d open %0d valid %0d", r[22:16], r[27:23], r[31:28], r[51]);
    right = $sformatf("right %0d,%0d open %0d valid %0d", r[38:32], r[43:39], r[47:44], r[52]);
    return $sformatf("%016h (%s, %s, %s, gaze %0d, budget %0d error %0d timeout %0d, frame %0d)", r, face, left,
                     right, r[50:48], r[53], r[54], r[55], r[63:56]);
  endfunction

  function automatic logic [63:0] with_frame(input logic [63:0] r, input int frame);
    return {frame[7:0], r[55:0]};
  endfunction

  function automatic logic [63:0] error_record(input int frame, input int flag);
    logic [63:0] r = '0;
    r[63:56] = frame[7:0];
    r[flag] = 1'b1;
    return r;
  endfunction

  // Steps run at falling edges: they read the outputs that the last rising edge set and drive inputs that
  // the next rising edge takes. Checks and monitors read the ports at the rising edge.
  // Long waits pass by time and then by edges, because every wake-up costs simulation time.
  task automatic wait_until(input longint target);
    while (target - cycle > 40) #100;
    while (cycle < target) @(negedge clk_core);
  endtask

  task automatic wait_core(input int n);
    if (n > 16) wait_until(cycle + n);
    else repeat (n) @(negedge clk_core);
  endtask

  task automatic wait_hclk(input int n);
    repeat (n) @(negedge hclk);
  endtask

  // SERVICES
  // Helpers that many steps call run as processes of their own, so that their code is built once. A caller
  // sets the arguments, queues the service's number and polls its busy flag at each falling edge of hclk.
  // One dispatcher waits on the request event and starts the services. Only one process ever waits on an
  // event, because a simulator may lose a firing when a second process starts to wait on it in the same
  // time step, and every event that a process waits on costs time in every time step.
  localparam int SERVICE_COMPARE = 0;
  localparam int SERVICE_TAKE = 1;
  localparam int SERVICE_AHB = 2;
  localparam int SERVICE_ACCESS = 3;
  localparam int SERVICE_POLL = 4;
  localparam int SERVICE_WORD_CHECK = 5;
  localparam int SERVICE_LOAD = 6;
  localparam int SERVICE_REGS_CHECK = 7;
  localparam int SERVICE_FRAME_CHECK = 8;
  localparam int SERVICE_SETUP = 9;
  localparam int SERVICE_FRAME_SOURCE = 10;
  localparam int SERVICE_PLANE_SOURCE = 11;
  localparam int SERVICE_SLOTS_CHECK = 12;
  localparam int SERVICES = 13;

  event request_event;
  int request_queue[$];
  bit in_service[SERVICES] = '{default: 1'b0};

  task automatic start_service(input int id);
    if (in_service[id]) fail($sformatf("service %0d called while it runs", id));
    in_service[id] = 1'b1;
    request_queue.push_back(id);
    -> request_event;
  endtask

  task automatic end_service(input int id);
    in_service[id] = 1'b0;
  endtask

  // Short services are polled at every falling edge of hclk, long ones every 100 ns, and the caller then
  // goes on at a falling edge of hclk.
  task automatic wait_done(input int id);
    int polls = 0;
    while (in_service[id] && polls < 64) begin
      @(negedge hclk);
      polls++;
    end
    if (in_service[id]) begin
      while (in_service[id]) #100;
      @(negedge hclk);
    end
  endtask

  // Record compare
  string compare_what;
  logic [63:0] compare_got, compare_want, compare_mask;

  task automatic check_record(input string what, input logic [63:0] got, input logic [63:0] want,
                              input logic [63:0] mask);
    compare_what = what;
    compare_got = got;
    compare_want = want;
    compare_mask = mask;
    start_service(SERVICE_COMPARE);
    wait_done(SERVICE_COMPARE);
  endtask

  task automatic compare_service();
    if (((compare_got ^ compare_want) & compare_mask) !== 64'd0)
      fail($sformatf("%s: record %s, expected %s under mask %016h", compare_what, describe(compare_got),
                     describe(compare_want), compare_mask));
    end_service(SERVICE_COMPARE);
  endtask

  // RECORDS
  logic [63:0] record_queue[$];
  longint record_cycle_queue[$];

  event record_event, deadline_event;
  longint deadline = -1;                 // one waiter at a time sets it

  always @(posedge clk_core) begin
    if (rst_core_n && res_valid && res_ready) begin
      record_queue.push_back(res_data);
      record_cycle_queue.push_back(cycle + 1);
      -> record_event;
    end
    if (cycle == deadline) -> deadline_event;
  end

  // Waits until res_valid is high, at most timeout cycles.
  task automatic wait_record_valid(input longint timeout);
    deadline = cycle + timeout;
    while (!res_valid && cycle < deadline) @(posedge res_valid or deadline_event);
    @(negedge clk_core);
    deadline = -1;
  endtask

  // Takes the next record, or waits for it at most timeout cycles; with none_expected, fails on any record.
  string take_what;
  longint take_timeout, take_cycle;
  logic [63:0] take_data;
  bit take_none;

  task automatic get_record(input string what, input longint timeout, output logic [63:0] data,
                            output longint at_cycle);
    take_what = what;
    take_timeout = timeout;
    take_none = 1'b0;
    start_service(SERVICE_TAKE);
    wait_done(SERVICE_TAKE);
    data = take_data;
    at_cycle = take_cycle;
  endtask

  task automatic expect_no_record(input string what, input longint cycles);
    take_what = what;
    take_timeout = cycles;
    take_none = 1'b1;
    start_service(SERVICE_TAKE);
    wait_done(SERVICE_TAKE);
  endtask

  task automatic take_service();
    take_data = '0;
    take_cycle = -1;
    deadline = cycle + take_timeout;
    while (record_queue.size() == 0 && cycle < deadline) @(record_event or deadline_event);
    @(negedge clk_core);
    deadline = -1;
    if (take_none) begin
      if (record_queue.size() != 0) begin
        fail($sformatf("%s: unexpected record %s", take_what, describe(record_queue[0])));
        record_queue.delete();
        record_cycle_queue.delete();
      end
    end else if (record_queue.size() == 0) begin
      fail($sformatf("%s: no record within %0d cycles", take_what, take_timeout));
    end else begin
      take_data = record_queue.pop_front();
      take_cycle = record_cycle_queue.pop_front();
    end
    end_service(SERVICE_TAKE);
  endtask

  // AHB MASTER
  typedef struct {
    bit          sel;
    bit [1:0]    trans;
    bit [15:0]   addr;
    bit          write;
    bit [2:0]    size;
    bit [31:0]   wdata;
    int          other_waits;
    int          resp;
    bit [31:0]   rdata;
    int          waits;
  } transfer_t;

  transfer_t ahb_queue[$];

  function automatic transfer_t transfer(input bit write, input logic [15:0] addr, input logic [31:0] wdata,
                                         input logic [2:0] size = 3'd2);
    transfer_t t;
    t.sel = 1'b1;
    t.trans = 2'b10;
    t.addr = addr;
    t.write = write;
    t.size = size;
    t.wdata = wdata;
    t.other_waits = 0;
    t.resp = -1;
    t.rdata = '0;
    t.waits = 0;
    return t;
  endfunction

  function automatic string resp_name(input int resp);
    return resp == OKAY ? "OKAY" : resp == ERROR ? "ERROR" : resp == ABANDONED ? "abandoned" : "none";
  endfunction

  task automatic present(input int index);
    if (index < 0) begin
      hsel = 1'b0;
      htrans = 2'b00;
      hwrite = 1'b0;
      haddr = '0;
    end else begin
      hsel = ahb_queue[index].sel;
      htrans = ahb_queue[index].trans;
      hwrite = ahb_queue[index].write;
      haddr = ahb_queue[index].addr;
      hsize = ahb_queue[index].size;
    end
  endtask

  // Runs ahb_queue back to back, pipelined. The first address phase goes out at the next falling edge of
  // hclk, or at once when immediate is set (the caller is then at a falling edge). What the bus shows at a
  // falling edge holds through the next rising edge, so hready read there says whether that edge ends the
  // data phase and takes the address. hresetn abandons what is left.
  bit ahb_immediate = 1'b0;

  task automatic ahb_run(input bit immediate = 1'b0);
    ahb_immediate = immediate;
    start_service(SERVICE_AHB);
    wait_done(SERVICE_AHB);
  endtask

  task automatic ahb_service();
    int n, next, presented, data_phase, done, other_left;
    bit ready, owner;
    begin
      n = ahb_queue.size();
      next = 1;
      presented = 0;
      data_phase = -1;
      done = 0;
      other_left = 0;
      owner = 1'b0;
      if (!ahb_immediate) @(negedge hclk);
      present(presented);
      forever begin
        ready = owner ? hreadyout : other_ready;
        if (ready && data_phase >= 0) begin
          if (owner) begin
            ahb_queue[data_phase].resp = hresp ? ERROR : OKAY;
            ahb_queue[data_phase].rdata = hrdata;
            if (!hresp && !ahb_queue[data_phase].write && $isunknown(hrdata))
              fail($sformatf("ahb: read of %04h returned unknown bits %h", ahb_queue[data_phase].addr, hrdata));
          end else begin
            ahb_queue[data_phase].resp = OKAY;
          end
          done++;
        end
        if (ready && presented >= 0 && !ahb_queue[presented].trans[1]) begin
          ahb_queue[presented].resp = OKAY;
          done++;
        end
        if (done == n) break;
        @(negedge hclk);
        if (!hresetn) begin
          for (int i = 0; i < n; i++)
            if (ahb_queue[i].resp < 0) ahb_queue[i].resp = ABANDONED;
          present(-1);
          owner = 1'b0;
          owner_dut = 1'b0;
          other_ready = 1'b1;
          break;
        end
        if (ready) begin
          data_phase = -1;
          if (presented >= 0 && ahb_queue[presented].trans[1]) data_phase = presented;
          owner = presented >= 0 && ahb_queue[presented].sel;
          owner_dut = owner;
          other_left = 0;
          if (data_phase >= 0) begin
            if (ahb_queue[data_phase].write) hwdata = ahb_queue[data_phase].wdata;
            other_left = ahb_queue[data_phase].other_waits;
          end
          presented = -1;
          if (next < n) begin
            presented = next;
            next++;
          end
          present(presented);
        end else if (data_phase >= 0) begin
          ahb_queue[data_phase].waits++;
          if (ahb_queue[data_phase].waits > 2000) begin
            fail($sformatf("ahb: access to %04h not answered in 2000 cycles", ahb_queue[data_phase].addr));
            break;
          end
        end
        if (!owner) begin
          other_ready = other_left == 0;
          if (other_left > 0) other_left--;
        end
      end
      // let the last data phase end before the bus is handed back
      if (done == n) begin
        @(negedge hclk);
        owner = 1'b0;
        owner_dut = 1'b0;
        other_ready = 1'b1;
        present(-1);
      end
      end_service(SERVICE_AHB);
    end
  endtask

  // One transfer, checked against an expected response and, for a read, expected data under a mask.
  localparam int ANY = -1;
  bit access_write, access_immediate;
  logic [15:0] access_addr;
  logic [31:0] access_wdata, access_want, access_mask, access_rdata;
  logic [2:0] access_size;
  int access_want_resp, access_resp;
  string access_what;

  task automatic ahb_access(input bit write, input logic [15:0] addr, input logic [31:0] wdata,
                            input int want_resp, input logic [31:0] want, input logic [31:0] mask,
                            input string what, input bit immediate = 1'b0, input logic [2:0] size = 3'd2);
    access_write = write;
    access_addr = addr;
    access_wdata = wdata;
    access_want_resp = want_resp;
    access_want = want;
    access_mask = mask;
    access_what = what;
    access_immediate = immediate;
    access_size = size;
    start_service(SERVICE_ACCESS);
    wait_done(SERVICE_ACCESS);
  endtask

  task automatic access_service();
    ahb_queue.delete();
    ahb_queue.push_back(transfer(access_write, access_addr, access_wdata, access_size));
    ahb_run(access_immediate);
    access_resp = ahb_queue[0].resp;
    access_rdata = ahb_queue[0].rdata;
    if (access_want_resp != ANY && access_resp != access_want_resp)
      fail($sformatf("ahb: %s %s of %04h ended %s, expected %s", access_what, access_write ? "write" : "read",
                     access_addr, resp_name(access_resp), resp_name(access_want_resp)));
    else if (access_resp == OKAY && !access_write && ((access_rdata ^ access_want) & access_mask) !== 0)
      fail($sformatf("ahb: %s read %04h = %08h, expected %08h", access_what, access_addr, access_rdata,
                     access_want));
    end_service(SERVICE_ACCESS);
  endtask

  task automatic ahb_single(input bit write, input logic [15:0] addr, input logic [31:0] wdata,
                            output int resp, output logic [31:0] rdata, input bit immediate = 1'b0,
                            input logic [2:0] size = 3'd2);
    ahb_access(write, addr, wdata, ANY, 0, 0, "", immediate, size);
    resp = access_resp;
    rdata = access_rdata;
  endtask

  task automatic reg_write(input logic [15:0] addr, input logic [31:0] data);
    ahb_access(1'b1, addr, data, OKAY, 0, 0, "register");
  endtask

  task automatic reg_read(input logic [15:0] addr, output logic [31:0] data);
    ahb_access(1'b0, addr, 0, OKAY, 0, 0, "register");
    data = access_rdata;
  endtask

  task automatic reg_expect(input logic [15:0] addr, input logic [31:0] want, input string what = "");
    ahb_access(1'b0, addr, 0, OKAY, want, '1, what);
  endtask

  task automatic access_expect(input bit write, input logic [15:0] addr, input logic [31:0] wdata,
                               input int want, input string what);
    ahb_access(write, addr, wdata, want, 0, 0, what);
  endtask

  // Polls STATUS until one bit reads as given.
  int poll_bit, poll_timeout;
  bit poll_value;
  string poll_what;

  task automatic wait_status(input int bit_index, input bit value, input int timeout_hclk, input string what);
    poll_bit = bit_index;
    poll_value = value;
    poll_timeout = timeout_hclk;
    poll_what = what;
    start_service(SERVICE_POLL);
    wait_done(SERVICE_POLL);
  endtask

  task automatic poll_service();
    longint start;
    start = hcycle;
    do ahb_access(1'b0, STATUS, 0, OKAY, 0, 0, poll_what);
    while (access_rdata[poll_bit] !== poll_value && hcycle - start < poll_timeout);
    if (access_rdata[poll_bit] !== poll_value)
      fail($sformatf("%s: STATUS bit %0d not %0d within %0d hclk cycles (STATUS %08h)", poll_what, poll_bit,
                     poll_value, poll_timeout, access_rdata));
    end_service(SERVICE_POLL);
  endtask

  // TABLES
  function automatic logic [15:0] table_addr(input bit memory, input int word, input bit high);
    return (memory ? FEAT1_BASE : FEAT0_BASE) + 16'(8 * word) + (high ? 16'd4 : 16'd0);
  endfunction

  logic [63:0] feat0_mem[0:511];
  logic [63:0] feat1_mem[0:511];
  logic [63:0] loaded0[0:511];           // what the FEAT memories hold
  logic [63:0] loaded1[0:511];
  bit tables_known = 1'b0;

  task automatic table_write(input bit memory, input int word, input bit high, input logic [31:0] data,
                             output int resp);
    logic [31:0] rdata;
    ahb_single(1'b1, table_addr(memory, word, high), data, resp, rdata);
    if (resp == OKAY) begin
      if (memory) loaded1[word][high * 32 +: 32] = data;
      else loaded0[word][high * 32 +: 32] = data;
    end
  endtask

  task automatic table_read(input bit memory, input int word, input bit high, output logic [31:0] data,
                            output int resp);
    ahb_single(1'b0, table_addr(memory, word, high), '0, resp, data);
  endtask

  // Reads both halves of a table word and compares them.
  bit word_check_memory;
  int word_check_word;
  logic [63:0] word_check_want;
  string word_check_what;

  task automatic table_expect(input bit memory, input int word, input logic [63:0] want, input string what);
    word_check_memory = memory;
    word_check_word = word;
    word_check_want = want;
    word_check_what = what;
    start_service(SERVICE_WORD_CHECK);
    wait_done(SERVICE_WORD_CHECK);
  endtask

  task automatic word_check_service();
    string what;
    what = $sformatf("%s: FEAT%0d word %0d", word_check_what, word_check_memory, word_check_word);
    ahb_access(1'b0, table_addr(word_check_memory, word_check_word, 1'b0), 0, OKAY, word_check_want[31:0], '1,
               {what, " low half"});
    ahb_access(1'b0, table_addr(word_check_memory, word_check_word, 1'b1), 0, OKAY, word_check_want[63:32], '1,
               {what, " high half"});
    end_service(SERVICE_WORD_CHECK);
  endtask

  // Writes the halves that differ from what the memories hold, then reads back a sample.
  task automatic load_tables();
    start_service(SERVICE_LOAD);
    wait_done(SERVICE_LOAD);
  endtask

  task automatic load_service();
    int resp;
    logic [63:0] want, have;
    for (int m = 0; m < 2; m++) begin
      for (int w = 0; w < 512; w++) begin
        want = m == 1 ? feat1_mem[w] : feat0_mem[w];
        have = m == 1 ? loaded1[w] : loaded0[w];
        for (int h = 0; h < 2; h++) begin
          if (!tables_known || want[h * 32 +: 32] !== have[h * 32 +: 32]) begin
            table_write(m[0], w, h[0], want[h * 32 +: 32], resp);
            if (resp != OKAY) fail($sformatf("table load: FEAT%0d word %0d write ended %s", m, w, resp_name(resp)));
          end
        end
      end
    end
    tables_known = 1'b1;
    for (int w = 3; w < 512; w += 61) begin
      table_expect(1'b0, w, feat0_mem[w], "table load");
      table_expect(1'b1, w, feat1_mem[w], "table load");
    end
    end_service(SERVICE_LOAD);
  endtask

  // CASE DATA
  logic [15:0] plane_mem[0:MAX_FRAMES * PLANE_BEATS - 1];
  logic [15:0] frame_mem[0:MAX_FRAMES * FRAME_BEATS - 1];
  logic [31:0] config_mem[0:7];
  logic [63:0] expected_mem[0:MAX_FRAMES - 1];
  logic [63:0] mask_mem[0:MAX_FRAMES - 1];
  logic [31:0] slots_mem[0:2 * MAX_FRAMES - 1];    // feature slots and rows that issued any, per frame
  int case_frames = 0;

  task automatic read_case(input string name);
    string dir = {case_root, "/", name, "/"};
    string files[8] = '{"feat0.hex", "feat1.hex", "config.hex", "plane.hex", "frame.hex", "expected.hex", "mask.hex",
                        "slots.hex"};
    foreach (files[i]) begin
      int fd = $fopen({dir, files[i]}, "r");
      if (fd == 0) fail($sformatf("case %s: %s%s missing", name, dir, files[i]));
      else $fclose(fd);
    end
    $readmemh({dir, "feat0.hex"}, feat0_mem);
    $readmemh({dir, "feat1.hex"}, feat1_mem);
    $readmemh({dir, "config.hex"}, config_mem);
    case_frames = config_mem[5];
    if (case_frames < 1 || case_frames > MAX_FRAMES) begin
      fail($sformatf("case %s: %0d frames, the bench takes 1 to %0d", name, case_frames, MAX_FRAMES));
      case_frames = 1;
    end
    $readmemh({dir, "plane.hex"}, plane_mem, 0, case_frames * PLANE_BEATS - 1);
    $readmemh({dir, "frame.hex"}, frame_mem, 0, case_frames * FRAME_BEATS - 1);
    $readmemh({dir, "expected.hex"}, expected_mem, 0, case_frames - 1);
    $readmemh({dir, "mask.hex"}, mask_mem, 0, case_frames - 1);
    $readmemh({dir, "slots.hex"}, slots_mem, 0, 2 * case_frames - 1);
    for (int k = 0; k < case_frames; k++)
      if ($isunknown(expected_mem[k]) || $isunknown(mask_mem[k]) || $isunknown(slots_mem[2 * k])
          || $isunknown(slots_mem[2 * k + 1]))
        fail($sformatf("case %s: expected record %0d missing", name, k));
  endtask

  // CONFIGURATION
  logic [31:0] shadow_ctrl = 0;           // what software wrote into the register file
  logic [31:0] shadow_irq_enable = 0;
  logic [31:0] shadow_set[0:4] = '{32'd2000000, 32'd3400000, 32'd3780000, 32'h0006_00FA, 32'd0};

  task automatic set_write(input int index, input logic [31:0] data);
    reg_write(BUDGET_INGEST + 16'(4 * index), data);
    shadow_set[index] = data;
  endtask

  task automatic commit();
    reg_write(COMMIT, 32'd1);
    wait_status(STATUS_COMMIT_BUSY, 1'b0, 200, "commit");
  endtask

  task automatic write_config(input logic [31:0] ingest, input logic [31:0] face, input logic [31:0] eye,
                              input logic [31:0] gaze_x, input logic [31:0] gaze_y);
    set_write(0, ingest);
    set_write(1, face);
    set_write(2, eye);
    set_write(3, gaze_x);
    set_write(4, gaze_y);
    commit();
  endtask

  task automatic case_config();
    write_config(config_mem[0], config_mem[1], config_mem[2], config_mem[3], config_mem[4]);
  endtask

  task automatic set_enable(input bit enable);
    reg_write(CTRL, {31'd0, enable});
    shadow_ctrl = {31'd0, enable};
  endtask

  task automatic set_irq_enable(input logic [2:0] bits);
    reg_write(IRQ_ENABLE, {29'd0, bits});
    shadow_irq_enable = {29'd0, bits};
  endtask

  // STREAMS
  bit stream_stop = 1'b0;                // an error beat went out; both sources stop
  bit stop_at_error = 1'b0;
  longint plane_first_cycle, frame_first_cycle;

  // Framing is checked on each stream alone: a stream cut inside its frame and started again with tuser
  // makes one more stream error. The sources count the errors that they cause.
  bit open_frame[2] = '{1'b0, 1'b0};
  int stream_errors_sent = 0;

  // RESETS
  // rst_core_n changes 2 ns after an edge, between the points where anything is driven or read.
  task automatic core_reset_assert();
    @(posedge clk_core);
    #2.0;
    rst_core_n = 1'b0;
    open_frame = '{1'b0, 1'b0};
    stream_errors_sent = 0;
  endtask

  task automatic core_reset_release();
    @(posedge clk_core);
    #2.0;
    rst_core_n = 1'b1;
  endtask

  task automatic core_reset(input int cycles = 4);
    core_reset_assert();
    wait_core(cycles);
    core_reset_release();
    wait_status(STATUS_CORE_READY, 1'b1, 100, "core reset");
  endtask

  // hresetn falls 2 ns after a rising edge and rises at a falling edge, so the next rising edge is the first
  // that sees it released.
  task automatic ahb_reset_pulse(input int cycles);
    @(posedge hclk);
    #2.0;
    hresetn = 1'b0;
    repeat (cycles) @(negedge hclk);
    hresetn = 1'b1;
    shadow_ctrl = 0;
    shadow_irq_enable = 0;
    shadow_set = '{32'd2000000, 32'd3400000, 32'd3780000, 32'h0006_00FA, 32'd0};
  endtask

  task automatic drive_beat(input bit plane, input bit valid, input logic [15:0] data, input bit last,
                            input bit user);
    if (plane) begin
      s_axis_plane_tvalid = valid;
      s_axis_plane_tdata = data;
      s_axis_plane_tlast = last;
      s_axis_plane_tuser = user;
    end else begin
      s_axis_frame_tvalid = valid;
      s_axis_frame_tdata = data;
      s_axis_frame_tlast = last;
      s_axis_frame_tuser = user;
    end
  endtask

  // Each source sends one frame from the case memory per job. The first beat goes out at the next falling
  // edge after the call, and the job ends at the falling edge after the rising edge that takes the last beat.
  // period = 0 sends the lines back to back, else a line starts every period cycles.
  int job_frame[2], job_period[2], job_delay[2], job_error_kind[2], job_error_line[2], job_error_beat[2];
  int job_stop_after[2];

  task automatic run_stream(input bit plane, input int frame_index, input int period, input int delay,
                            input int error_kind = ERR_NONE, input int error_line = 0, input int error_beat = 0,
                            input int stop_after = -1);
    job_frame[plane] = frame_index;
    job_period[plane] = period;
    job_delay[plane] = delay;
    job_error_kind[plane] = error_kind;
    job_error_line[plane] = error_line;
    job_error_beat[plane] = error_beat;
    job_stop_after[plane] = stop_after;
    start_service(plane ? SERVICE_PLANE_SOURCE : SERVICE_FRAME_SOURCE);
  endtask

  task automatic source_service(input bit plane);
    int port = plane;
    int beats = plane ? 80 : 160;
    int frame_lines = plane ? 120 : 240;
    int id = plane ? SERVICE_PLANE_SOURCE : SERVICE_FRAME_SOURCE;
    int base, lines, sent, count, index, kind;
    longint start;
    bit done, user, last, error_now, taken;
    begin
      base = job_frame[port] * (plane ? PLANE_BEATS : FRAME_BEATS);
      kind = job_error_kind[port];
      lines = kind == ERR_EXTRA ? frame_lines + 1 : frame_lines;
      sent = 0;
      done = 1'b0;
      @(negedge clk_core);
      repeat (job_delay[port]) @(negedge clk_core);
      start = cycle;
      for (int line = 0; line < lines && !done; line++) begin
        count = beats;
        if (job_period[port] > 0) begin
          drive_beat(plane, 1'b0, '0, 1'b0, 1'b0);
          wait_until(start + longint'(line) * job_period[port]);
        end
        if (kind == ERR_SHORT && line == job_error_line[port]) count = job_error_beat[port];
        if (kind == ERR_LONG && line == job_error_line[port]) count = beats + job_error_beat[port];
        for (int beat = 0; beat < count; beat++) begin
          index = base + (line % frame_lines) * beats + (beat % beats);
          user = (line == 0 && beat == 0) || (kind == ERR_TUSER && line == job_error_line[port] && beat == 0);
          last = beat == count - 1;
          error_now = kind == ERR_EXTRA ? line == lines - 1 && beat == 0
                    : kind == ERR_LONG ? line == job_error_line[port] && beat == beats - 1
                    : kind != ERR_NONE && line == job_error_line[port]
                      && (kind == ERR_TUSER ? beat == 0 : beat == count - 1);
          if (stream_stop || job_stop_after[port] >= 0 && sent >= job_stop_after[port]) begin
            done = 1'b1;
            break;
          end
          drive_beat(plane, 1'b1, plane ? plane_mem[index] : frame_mem[index], last, user);
          taken = plane ? s_axis_plane_tready : s_axis_frame_tready;
          while (!taken && !stream_stop) begin
            @(negedge clk_core);
            taken = plane ? s_axis_plane_tready : s_axis_frame_tready;
          end
          if (!taken) begin
            done = 1'b1;
            break;
          end
          if (sent == 0) begin
            if (plane) plane_first_cycle = cycle + 1;
            else frame_first_cycle = cycle + 1;
          end
          sent++;
          if (user) begin
            if (open_frame[port]) stream_errors_sent++;
            open_frame[port] = 1'b1;
          end
          if (error_now && kind != ERR_TUSER) begin
            stream_errors_sent++;
            open_frame[port] = 1'b0;
          end
          if (!error_now && line == frame_lines - 1 && last) open_frame[port] = 1'b0;
          @(negedge clk_core);
          if (error_now && stop_at_error) begin
            stream_stop = 1'b1;
            done = 1'b1;
            break;
          end
        end
      end
      drive_beat(plane, 1'b0, '0, 1'b0, 1'b0);
      end_service(id);
    end
  endtask

  task automatic start_pair(input int frame_index, input int period = 0, input int plane_delay = 0,
                            input int frame_delay = 0);
    stream_stop = 1'b0;
    stop_at_error = 1'b0;
    run_stream(1'b1, frame_index, 2 * period, plane_delay);
    run_stream(1'b0, frame_index, period, frame_delay);
  endtask

  task automatic wait_streams();
    wait_done(SERVICE_PLANE_SOURCE);
    wait_done(SERVICE_FRAME_SOURCE);
  endtask

  function automatic longint pair_first_cycle();
    return plane_first_cycle < frame_first_cycle ? plane_first_cycle : frame_first_cycle;
  endfunction

  // Sends a pair and waits until both frames are in.
  task automatic send_pair(input int frame_index);
    start_pair(frame_index);
    wait_streams();
  endtask

  // A pair whose plane or frame stream carries one error; both sources stop at the error beat.
  task automatic send_error_pair(input bit on_plane, input int kind, input int line, input int beat,
                                 input int frame_index = 0);
    stream_stop = 1'b0;
    stop_at_error = 1'b1;
    run_stream(1'b1, frame_index, 0, 0, on_plane ? kind : ERR_NONE, line, beat);
    run_stream(1'b0, frame_index, 0, 0, on_plane ? ERR_NONE : kind, line, beat);
    wait_streams();
  endtask

  // RECORD REGISTERS
  task automatic clear_irq();
    reg_write(IRQ_STATUS, 32'h7);
  endtask

  // Waits for the record to reach the register file, then checks RECORD_LO/HI, IRQ_STATUS and irq.
  logic [63:0] regs_check_record;
  string regs_check_what;
  bit regs_check_dropped;

  task automatic check_record_regs(input logic [63:0] rec, input string what, input bit dropped = 1'b0);
    regs_check_record = rec;
    regs_check_what = what;
    regs_check_dropped = dropped;
    start_service(SERVICE_REGS_CHECK);
    wait_done(SERVICE_REGS_CHECK);
  endtask

  task automatic regs_check_service();
    logic [31:0] data, low, high;
    logic [2:0] want_status;
    logic [63:0] rec;
    string what;
    longint start;
    rec = regs_check_record;
    what = regs_check_what;
    start = hcycle;
    do reg_read(IRQ_STATUS, data);
    while (!data[0] && hcycle - start < 400);
    want_status = {regs_check_dropped, rec[FLAG_STREAM_ERROR] | rec[FLAG_TIMEOUT], 1'b1};
    if (data[2:0] !== want_status || data[31:3] !== '0)
      fail($sformatf("%s: IRQ_STATUS %08h, expected %0h", what, data, want_status));
    wait_hclk(1);
    if (irq !== |(want_status & shadow_irq_enable[2:0]))
      fail($sformatf("%s: irq %b with IRQ_STATUS %0h and IRQ_ENABLE %0h", what, irq, want_status,
                     shadow_irq_enable));
    reg_read(RECORD_LO, low);
    reg_read(RECORD_HI, high);
    if ({high, low} !== rec) fail($sformatf("%s: RECORD_HI/LO %08h_%08h, record %016h", what, high, low, rec));
    reg_read(STATUS, data);
    if (!data[STATUS_RECORD]) fail($sformatf("%s: STATUS %08h without record valid", what, data));
    clear_irq();
    reg_expect(IRQ_STATUS, 32'h0, {what, ": IRQ_STATUS after clearing"});
    wait_hclk(1);
    if (irq !== 1'b0) fail($sformatf("%s: irq stays high after IRQ_STATUS was cleared", what));
    end_service(SERVICE_REGS_CHECK);
  endtask

  // Every group issues a slot for each feature until all its lanes are masked, so the model gives the slots
  // of an analysis. The counters split them into pair slots and the slots of the lone group at each row's
  // end, which issues back to back and loses at most 8 cycles when it exits.
  int slots_check_frame;
  string slots_check_what;

  task automatic check_slots(input int frame_index, input string what);
    slots_check_frame = frame_index;
    slots_check_what = what;
    start_service(SERVICE_SLOTS_CHECK);
    wait_done(SERVICE_SLOTS_CHECK);
  endtask

  task automatic slots_check_service();
    logic [31:0] pair_cycles, pair_slots, tail_cycles;
    longint slots, rows, lone;
    string what;
    what = slots_check_what;
    slots = slots_mem[2 * slots_check_frame];
    rows = slots_mem[2 * slots_check_frame + 1];
    if (mask_mem[slots_check_frame] !== ALL_BITS || slots == 0) begin
      fail($sformatf("%s: the model gives no slot count for a frame cut by a limit", what));
    end else begin
      reg_read(PERF_PAIR_CYCLES, pair_cycles);
      reg_read(PERF_PAIR_SLOTS, pair_slots);
      reg_read(PERF_TAIL_CYCLES, tail_cycles);
      lone = slots - longint'(pair_slots);
      if (lone < 0 || longint'(tail_cycles) < 16 * lone || longint'(tail_cycles) > 16 * lone + 8 * rows)
        fail($sformatf("%s: %0d pair slots and %0d tail cycles for %0d slots in %0d rows", what, pair_slots,
                       tail_cycles, slots, rows));
      if (longint'(pair_cycles) > 16 * longint'(pair_slots) || longint'(pair_cycles) < 15 * longint'(pair_slots))
        fail($sformatf("%s: %0d pair cycles for %0d pair slots", what, pair_cycles, pair_slots));
    end
    end_service(SERVICE_SLOTS_CHECK);
  endtask

  // Analyses one case frame at compressed timing and checks its record. The odd pair follows at once.
  int frame_check_index;
  string frame_check_what;
  logic [63:0] frame_check_want, frame_check_mask, frame_check_got;
  bit frame_check_odd;

  task automatic analyze_frame(input int index, input string what, input logic [63:0] want,
                               input logic [63:0] mask, input bit send_odd, output logic [63:0] got);
    frame_check_index = index;
    frame_check_what = what;
    frame_check_want = want;
    frame_check_mask = mask;
    frame_check_odd = send_odd;
    start_service(SERVICE_FRAME_CHECK);
    wait_done(SERVICE_FRAME_CHECK);
    got = frame_check_got;
  endtask

  task automatic frame_check_service();
    longint at, first;
    send_pair(frame_check_index);
    first = pair_first_cycle();
    if (frame_check_odd) send_pair(frame_check_index);
    get_record(frame_check_what, ANALYSIS_LIMIT, frame_check_got, at);
    if (at >= 0) begin
      check_record(frame_check_what, frame_check_got, frame_check_want, frame_check_mask);
      if (at - first > ANALYSIS_LIMIT)
        fail($sformatf("%s: analysis took %0d cycles", frame_check_what, at - first));
      check_slots(frame_check_index, frame_check_what);
      $display("[%0t] %s: %s after %0d cycles", $time, frame_check_what, describe(frame_check_got), at - first);
    end
    wait_core(32);
    end_service(SERVICE_FRAME_CHECK);
  endtask

  // SET-UP
  // Core reset with a fresh frame counter and face box, then the tables, set and enable of the named case.
  string setup_case;
  bit setup_reset;

  task automatic start_case(input string name, input bit reset_core = 1'b1);
    setup_case = name;
    setup_reset = reset_core;
    start_service(SERVICE_SETUP);
    wait_done(SERVICE_SETUP);
  endtask

  task automatic setup_service();
    read_case(setup_case);
    if (setup_reset) core_reset();
    load_tables();
    case_config();
    set_irq_enable(3'b111);
    clear_irq();
    set_enable(1'b1);
    wait_core(8);
    end_service(SERVICE_SETUP);
  endtask

  task automatic bring_up();
    #1.0;
    rst_core_n = 1'b0;
    hresetn = 1'b0;
    repeat (4) @(posedge hclk);
    repeat (4) @(posedge clk_core);
    #2.0;
    rst_core_n = 1'b1;
    @(negedge hclk);
    hresetn = 1'b1;
    open_frame = '{1'b0, 1'b0};
    stream_errors_sent = 0;
    wait_status(STATUS_CORE_READY, 1'b1, 100, "bring-up");
  endtask

  task automatic finish();
    wait_core(4);
    if (record_queue.size() != 0) fail($sformatf("%0d records left unchecked, first %s", record_queue.size(),
                                                  describe(record_queue[0])));
    if (errors == 0 && port_violations == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d check failures, %0d port violations", errors, port_violations);
      $fatal(1, "testbench %s failed", test_name);
    end
    $finish;
  endtask

  initial forever begin : dispatcher
    @(request_event);
    while (request_queue.size() != 0) begin
      case (request_queue.pop_front())
        SERVICE_COMPARE: fork compare_service(); join_none
        SERVICE_TAKE: fork take_service(); join_none
        SERVICE_AHB: fork ahb_service(); join_none
        SERVICE_ACCESS: fork access_service(); join_none
        SERVICE_POLL: fork poll_service(); join_none
        SERVICE_WORD_CHECK: fork word_check_service(); join_none
        SERVICE_LOAD: fork load_service(); join_none
        SERVICE_REGS_CHECK: fork regs_check_service(); join_none
        SERVICE_FRAME_CHECK: fork frame_check_service(); join_none
        SERVICE_SETUP: fork setup_service(); join_none
        SERVICE_FRAME_SOURCE: fork source_service(1'b0); join_none
        SERVICE_PLANE_SOURCE: fork source_service(1'b1); join_none
        SERVICE_SLOTS_CHECK: fork slots_check_service(); join_none
        default: fail("unknown service");
      endcase
    end
  end

  `include "dms_eye_tests.svh"

  // WATCHDOG
  longint watchdog_cycles = 6000000;

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("cases=%s", case_root));
    void'($value$plusargs("watchdog=%d", watchdog_cycles));
  end

  always @(posedge clk_core) begin
    if (cycle >= watchdog_cycles) begin
      $display("BENCH FAIL: watchdog after %0d clk_core cycles in test %s", cycle, test_name);
      $fatal(1, "watchdog");
    end
  end

  // Each test runs in a process of its own.
  event started;

  initial begin
    #0.001;
    bring_up();
    -> started;
    if (test_name != "workload" && test_name != "cases" && test_name != "regs" && test_name != "reset_core"
        && test_name != "reset_ahb" && test_name != "stream_errors" && test_name != "backpressure"
        && test_name != "table_busy" && test_name != "budget" && test_name != "commit_torn") begin
      fail($sformatf("unknown test %s", test_name));
      finish();
    end
  end

  initial begin @(started); if (test_name == "workload") begin test_workload(); finish(); end end
  initial begin @(started); if (test_name == "cases") begin test_cases(); finish(); end end
  initial begin @(started); if (test_name == "regs") begin test_regs(); finish(); end end
  initial begin @(started); if (test_name == "reset_core") begin test_reset_core(); finish(); end end
  initial begin @(started); if (test_name == "reset_ahb") begin test_reset_ahb(); finish(); end end
  initial begin @(started); if (test_name == "stream_errors") begin test_stream_errors(); finish(); end end
  initial begin @(started); if (test_name == "backpressure") begin test_backpressure(); finish(); end end
  initial begin @(started); if (test_name == "table_busy") begin test_table_busy(); finish(); end end
  initial begin @(started); if (test_name == "budget") begin test_budget(); finish(); end end
  initial begin @(started); if (test_name == "commit_torn") begin test_commit_torn(); finish(); end end

endmodule
