// Random status traffic through the status crossing, with its handshake checked edge by edge.
`timescale 1ns/1ps

module status_cdc_tb;

  localparam int WIDTH = 164;
  localparam realtime BOUND_NS = 1000.0;
  localparam realtime SETTLE_NS = 300.0;
  localparam realtime RESYNC_NS = 100.0;
  localparam realtime REFRESH_DELAY_NS = 200.0;

  logic             clk_dsp = 1'b0;
  logic             pclk = 1'b0;
  logic             dsp_reset = 1'b1;
  logic             pclk_reset = 1'b1;
  logic [WIDTH-1:0] live_status = '0;
  logic             refresh = 1'b0;
  logic [WIDTH-1:0] status;
  logic             ready_seen;

  cpr_status_cdc #(
    .WIDTH (WIDTH)
  ) dut (
    .clk_dsp     (clk_dsp),
    .dsp_reset   (dsp_reset),
    .live_status (live_status),
    .refresh     (refresh),
    .ready       (1'b1),
    .pclk        (pclk),
    .pclk_reset  (pclk_reset),
    .status      (status),
    .ready_seen  (ready_seen),
    .scan_en     (1'b0)
  );

  // CLOCKS
  // The pclk edges start 317 ps late; 317 ps is no multiple of 8 ps, the greatest common divisor of the two periods,
  // so no edge of one clock ever falls on an edge of the other.
  always #0.444 clk_dsp = ~clk_dsp;

  initial begin
    #0.317;
    forever #5 pclk = ~pclk;
  end

  // ERRORS
  int errors = 0;

  function automatic void fail(string text);
    errors++;
    if (errors <= 20)
      $display("ERROR %0.3f ns: %s", $realtime, text);
  endfunction

  // SHARED STATE
  logic    armed = 1'b0;
  logic    traffic = 1'b0;
  logic    refresh_wanted = 1'b0;
  logic    change_wanted = 1'b0;
  realtime event_at = 0.0;
  realtime release_at = 0.0;
  realtime quiet_until = 0.0;
  logic [WIDTH-1:0] sent_value;
  logic    taken_req = 1'b0;

  function automatic logic near_reset();
    return dsp_reset || pclk_reset || $realtime < quiet_until;
  endfunction

  // STATUS TRAFFIC
  int mode = 0;
  int stretch = 0;
  int changes = 0;
  int refreshes = 0;

  function automatic logic [WIDTH-1:0] new_status(logic [WIDTH-1:0] old);
    logic [WIDTH-1:0] value;

    if ($urandom_range(1) == 0) begin
      value = {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
    end else begin
      value = old;
      value[$urandom_range(WIDTH - 1)] ^= 1'b1;
    end
    return value;
  endfunction

  always @(posedge clk_dsp) begin
    logic change;
    logic pulse;

    if (stretch == 0) begin
      mode = $urandom_range(3);
      case (mode)
        0: stretch = $urandom_range(2000, 200);
        1: stretch = $urandom_range(300, 1);
        default: stretch = $urandom_range(1000, 1);
      endcase
    end
    stretch--;

    case (mode)
      1: change = 1'b1;
      2: change = $urandom_range(3) == 0;
      3: change = $urandom_range(39) == 0;
      default: change = 1'b0;
    endcase
    change = (change && traffic) || change_wanted;
    change_wanted = 1'b0;
    pulse = refresh_wanted || (traffic && $urandom_range(1999) == 0);
    refresh_wanted = 1'b0;

    if (change) begin
      live_status <= new_status(live_status);
      changes++;
    end
    refresh <= pulse;
    refreshes += pulse;
    if (change || pulse)
      event_at = $realtime;
  end

  // CLK_DSP SIDE
  // Each edge reads the values from before it and checks the transition made at the edge before.
  logic             last_reset;
  logic             last_req;
  logic [WIDTH-1:0] last_held;
  logic             last_ack_seen;
  logic [WIDTH-1:0] last_live;
  logic             last_refresh;
  logic             pending = 1'b0;
  logic             dsp_started = 1'b0;

  always @(posedge clk_dsp) begin
    logic toggled;
    logic copied;

    toggled = dut.sts_req !== last_req;
    copied = dut.sts_held !== last_held;

    if (armed && dsp_started && !last_reset) begin
      if (toggled || copied) begin
        if (last_req !== last_ack_seen)
          fail("sts_held or sts_req changed before the acknowledge came back");
        if (!toggled)
          fail("sts_held changed without a request toggle");
        if (dut.sts_held !== last_live)
          fail("sts_held does not hold the live status of its copy edge");
        if (!near_reset() && taken_req !== last_req)
          fail($sformatf("request sent again before the APB side took request %0b", last_req));
      end else if (last_req === last_ack_seen && (last_live !== last_held || pending)) begin
        fail("no status copy although one is due");
      end
    end

    if (toggled)
      sent_value = dut.sts_held;
    pending = !last_reset && ((pending && !toggled) || last_refresh);

    last_reset = dsp_reset;
    last_req = dut.sts_req;
    last_held = dut.sts_held;
    last_ack_seen = dut.u_ack_sync.stage2;
    last_live = live_status;
    last_refresh = refresh;
    dsp_started = 1'b1;
  end

  // PCLK SIDE
  logic             next_known = 1'b0;
  logic             next_ack;
  logic [WIDTH-1:0] next_status;
  int               takes = 0;
  int               still_checks = 0;
  logic             still = 1'b0;
  logic             late_reported = 1'b0;

  always @(posedge pclk) begin
    logic req_seen;
    logic take;

    req_seen = dut.u_req_sync.stage2;
    take = req_seen !== dut.sts_ack;

    if (armed && next_known) begin
      if (dut.sts_ack !== next_ack)
        fail($sformatf("sts_ack is %0b, expected %0b", dut.sts_ack, next_ack));
      if (status !== next_status)
        fail("status changed without a copy, or a copy did not load sts_held");
    end

    if (armed && !pclk_reset) begin
      if (dut.u_status_gate.enable !== take)
        fail($sformatf("status copy enable %0b with request %0b and acknowledge %0b", dut.u_status_gate.enable,
                       req_seen, dut.sts_ack));
      if (take && !near_reset()) begin
        if (dut.sts_req !== req_seen)
          fail("a copy while the request has already moved on");
        if (dut.sts_held !== sent_value)
          fail("sts_held changed since its request toggle");
      end
    end

    // A reset of pclk acknowledges with 0 on its own.
    if (pclk_reset) begin
      taken_req = 1'b0;
    end else if (take) begin
      taken_req = req_seen;
      takes++;
    end
    next_known = !pclk_reset;
    next_ack = take ? req_seen : dut.sts_ack;
    next_status = take ? dut.sts_held : status;

    // Status against the live status once both have been still for the bound. Only a change or a refresh after the
    // last reset has settled is due to arrive, because a reset may drop a copy in flight.
    if (armed && !near_reset() && event_at > release_at + RESYNC_NS && $realtime - event_at > BOUND_NS) begin
      still_checks += !still;
      still = 1'b1;
      if (status !== live_status && !late_reported) begin
        fail($sformatf("status differs from the live status %0.1f ns after its last change", $realtime - event_at));
        late_reported = 1'b1;
      end
    end else begin
      still = 1'b0;
      late_reported = 1'b0;
    end
  end

  // RESETS
  task automatic reset_dsp(int cycles);
    @(posedge clk_dsp);
    dsp_reset <= 1'b1;
    repeat (cycles) @(posedge clk_dsp);
    dsp_reset <= 1'b0;
    release_at = $realtime;
    quiet_until = $realtime + SETTLE_NS;
  endtask

  task automatic reset_pclk(int cycles);
    @(posedge pclk);
    pclk_reset <= 1'b1;
    repeat (cycles) @(posedge pclk);
    pclk_reset <= 1'b0;
    release_at = $realtime;
    quiet_until = $realtime + SETTLE_NS;
  endtask

  // The control refreshes after its configuration copy, which follows each reset by some cycles.
  task automatic refresh_later();
    #(REFRESH_DELAY_NS);
    refresh_wanted = 1'b1;
  endtask

  task automatic run(int cycles);
    repeat (cycles) @(posedge pclk);
  endtask

  task automatic expect_live(string step);
    realtime start;

    start = $realtime;
    while (status !== live_status && $realtime - start < BOUND_NS)
      @(posedge pclk);
    if (status !== live_status)
      fail($sformatf("%s: status differs from the live status after %0.1f ns", step, $realtime - start));
    else
      $display("%s: status equals the live status after %0.1f ns", step, $realtime - start);
  endtask

  // RUN
  initial begin
    live_status = new_status('0);
    fork
      reset_dsp(8);
      reset_pclk(3);
    join
    run(30);
    armed = 1'b1;
    traffic = 1'b1;
    run(800);

    // pclk alone in mid-traffic
    reset_pclk(3);
    refresh_later();
    run(500);

    // clk_dsp alone in mid-traffic
    reset_dsp(40);
    refresh_later();
    run(500);

    // Stale status after pclk reset
    // Bring the request to 0 first, the value that the reset gives the acknowledge, so that no copy follows the reset.
    traffic = 1'b0;
    run(150);
    if (dut.sts_req) begin
      refresh_wanted = 1'b1;
      run(10);
    end
    reset_pclk(3);
    run(50);
    $display("after the pclk reset: status %s the live status before the refresh",
             status === live_status ? "equals" : "differs from");
    refresh_wanted = 1'b1;
    expect_live("refresh after pclk reset");

    // Stale status after clk_dsp reset
    run(20);
    if (dut.sts_req) begin
      refresh_wanted = 1'b1;
      run(10);
    end
    fork
      reset_dsp(40);
      begin
        #10;
        change_wanted = 1'b1;
      end
    join
    run(50);
    $display("after the clk_dsp reset: status %s the live status before the refresh",
             status === live_status ? "equals" : "differs from");
    refresh_wanted = 1'b1;
    expect_live("refresh after clk_dsp reset");

    traffic = 1'b1;
    run(800);

    traffic = 1'b0;
    run(120);
    if (status !== live_status)
      fail("status differs from the live status at the end");

    $display("%0d status changes, %0d refreshes, %0d copies on the APB side, %0d still stretches, %0d errors",
             changes, refreshes, takes, still_checks, errors);
    if (errors == 0)
      $display("STATUS CDC PASS");
    else
      $display("STATUS CDC FAIL: %0d errors", errors);
    $finish;
  end

endmodule
