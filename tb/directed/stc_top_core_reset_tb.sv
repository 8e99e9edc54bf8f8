// Directed testbench of stc_top: core_rst_n while an AHB transfer waits for its answer
module stc_top_core_reset_tb;

  import stc_pkg::LANES;

  localparam int MODULE_BITS = 7 * LANES;
  localparam logic [15:0] ID = 16'h0000;
  localparam logic [15:0] STATUS = 16'h0008;
  localparam logic [15:0] ORBIT = 16'h000C;
  localparam logic [15:0] STEP = 16'h0010;
  localparam logic [31:0] ID_VALUE = {16'h5354, 8'h03, 8'(LANES)};
  localparam logic [31:0] ORBIT_RESET = 32'd3564;
  localparam logic [31:0] STEP_RESET = 32'h0000_0001;
  localparam logic [31:0] WRITTEN = 32'h0000_0055;
  localparam logic [1:0] NONSEQ = 2'b10;
  localparam real MIN_RESET_NS = 80.0;
  localparam real SPLIT_RESET_NS = 100.0;
  localparam int NATURAL_TRIALS = 36;
  localparam int SPLIT_TRIALS = 24;

  // BUSY of the slave's state register
  localparam logic [1:0] SLAVE_BUSY = 2'b01;

  // Clocks. hclk runs a few picoseconds off 20 ns, so that its phase against
  // core_clk drifts across the trials, and the seed sets its offset.
  real core_period_ns;
  real hclk_period_ns;
  real hclk_offset_ns;
  int  seed;
  logic core_clk = 1'b0;
  logic hclk = 1'b0;
  logic core_rst_n = 1'b0;
  logic hresetn = 1'b0;

  initial begin
    if ($value$plusargs("seed=%d", seed))
      void'($urandom(seed));
    if (!$value$plusargs("period_ns=%f", core_period_ns))
      core_period_ns = 12.5;
    hclk_period_ns = 20.0 + 0.001 * $urandom_range(3, 37);
    hclk_offset_ns = 0.001 * $urandom_range(500, 19500);
  end

  initial begin
    #1ps;
    forever begin
      #(core_period_ns / 2.0 * 1ns) core_clk = 1;
      #(core_period_ns / 2.0 * 1ns) core_clk = 0;
    end
  end

  initial begin
    #1ps;
    #(hclk_offset_ns * 1ns);
    forever begin
      hclk = 1;
      #(hclk_period_ns / 2.0 * 1ns) hclk = 0;
      #(hclk_period_ns / 2.0 * 1ns);
    end
  end

  real hclk_edge_time = 0.0;

  always @(posedge hclk) hclk_edge_time = $realtime;

  // Ports
  logic [MODULE_BITS-1:0] mod0_cells;
  logic [MODULE_BITS-1:0] mod1_cells;
  logic [MODULE_BITS-1:0] mod2_cells;
  logic [MODULE_BITS-1:0] mod3_cells;
  logic [1:0]   fast_cmd;
  logic [95:0]  slot_data;
  logic         slot_first;
  logic         slot_trunc;
  logic         hsel;
  logic [15:0]  haddr;
  logic [1:0]   htrans;
  logic         hwrite;
  logic [2:0]   hsize;
  logic [31:0]  hwdata;
  logic         hready;
  logic [31:0]  hrdata;
  logic         hreadyout;
  logic         hresp;
  logic [11:0]  scan_out;

  stc_top dut (
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .mod0_cells (mod0_cells),
    .mod1_cells (mod1_cells),
    .mod2_cells (mod2_cells),
    .mod3_cells (mod3_cells),
    .fast_cmd   (fast_cmd),
    .slot_data  (slot_data),
    .slot_first (slot_first),
    .slot_trunc (slot_trunc),
    .hclk       (hclk),
    .hresetn    (hresetn),
    .hsel       (hsel),
    .haddr      (haddr),
    .htrans     (htrans),
    .hwrite     (hwrite),
    .hsize      (hsize),
    .hwdata     (hwdata),
    .hready     (hready),
    .hrdata     (hrdata),
    .hreadyout  (hreadyout),
    .hresp      (hresp),
    .scan_en    (1'b0),
    .test_mode  (1'b0),
    .scan_in    (12'h000),
    .scan_out   (scan_out)
  );

  ahb_master ahb (
    .hclk      (hclk),
    .hresetn   (hresetn),
    .hsel      (hsel),
    .haddr     (haddr),
    .htrans    (htrans),
    .hwrite    (hwrite),
    .hsize     (hsize),
    .hwdata    (hwdata),
    .hready    (hready),
    .hrdata    (hrdata),
    .hreadyout (hreadyout),
    .hresp     (hresp)
  );

  vector_player player (
    .core_clk   (core_clk),
    .mod0_cells (mod0_cells),
    .mod1_cells (mod1_cells),
    .mod2_cells (mod2_cells),
    .mod3_cells (mod3_cells),
    .fast_cmd   (fast_cmd),
    .slot_data  (slot_data),
    .slot_first (slot_first),
    .slot_trunc (slot_trunc)
  );

  int errors;

  function automatic void fail(string text);
    errors++;
    if (errors <= 30)
      $display("ERROR %0.3f ns: %s", $realtime, text);
  endfunction

  // Watchdog
  initial begin
    #(1ms);
    $display("ERROR watchdog, the run did not finish");
    $display("BENCH FAIL watchdog");
    $finish;
  end

  // Reset window, in counts of hclk edges as the master numbers them. An
  // address phase taken after fall_edge and up to rise_edge must end with
  // ERROR, and one taken more than three edges after rise_edge with OKAY.
  longint fall_edge;
  longint rise_edge;
  real    fall_time;
  bit     fall_while_waiting;

  task automatic core_reset_fall();
    core_rst_n = 0;
    fall_edge = ahb.edge_count;
    fall_time = $realtime;
    fall_while_waiting = !hreadyout;
    drop_pending = 1;
    player.core_reset_begin();
  endtask

  // The slave drops a waiting request at most four hclk edges after the fall.
  // SLAVE_PROBES reads and sets the slave's registers by name, so it serves
  // the RTL only.
  bit    drop_pending = 1'b0;
  string trial_name = "";

`ifdef SLAVE_PROBES
  always @(negedge hclk)
    if (drop_pending && ahb.edge_count >= fall_edge + 4) begin
      drop_pending = 0;
      if (dut.u_ahb_slave.req)
        fail($sformatf("%s: the AHB request is still up four hclk edges after core_rst_n fell", trial_name));
    end
`endif

  task automatic core_reset_rise();
    core_rst_n = 1;
    rise_edge = ahb.edge_count;
  endtask

  // Answer of transfer i of the last train against the reset window. A
  // transfer still waiting at the fall may end either way.
  function automatic void judge(int i, string what);
    longint address_edge;
    bit in_flight;
    address_edge = ahb.address_edge[i];
    in_flight = address_edge <= fall_edge && ahb.done_time[i] > fall_time;
    if (!ahb.done_flag[i])
      fail($sformatf("%s did not complete", what));
    else if (!ahb.error_flag[i] && address_edge > fall_edge && address_edge <= rise_edge)
      fail($sformatf("%s taken %0d hclk edges after core_rst_n fell, while it was low, got OKAY", what,
                     address_edge - fall_edge));
    else if (ahb.error_flag[i] && !in_flight && !(address_edge > fall_edge && address_edge <= rise_edge + 3))
      fail($sformatf("%s got ERROR outside the reset window, taken %0d hclk edges after core_rst_n rose", what,
                     address_edge - rise_edge));
  endfunction

  function automatic void judge_read(int i, string what, logic [31:0] before_reset, logic [31:0] after_reset);
    logic [31:0] expected;
    judge(i, what);
    if (ahb.done_flag[i] && !ahb.error_flag[i]) begin
      expected = (ahb.address_edge[i] > fall_edge) ? after_reset : before_reset;
      if (ahb.read_data[i] !== expected)
        fail($sformatf("%s ended OKAY with 0x%08h, expected 0x%08h", what, ahb.read_data[i], expected));
    end
  endfunction

  // Data phase of transfer i of the train that runs beside us: waits for the
  // edge that takes its address and returns 1.5 ns after that edge.
  task automatic wait_data_phase(input int i, output bit found);
    found = 0;
    for (int edges = 0; edges < 1000; edges++) begin
      @(posedge hclk);
      #1.5ns;
      if (ahb.address_edge[i] >= 0) begin
        found = 1;
        return;
      end
    end
  endtask

  // After the release. The first train starts in the first or a later hclk
  // cycle and reads ID and STEP, which must not return an answer left over
  // from before the reset. Then STATUS is polled for CLEAR_DONE, and ID and
  // the registers written before the reset are read back.
  int polls_total;

  task automatic after_release(input string what);
    logic [31:0] data;
    bit cleared;

    repeat (($urandom_range(0, 1) == 0) ? 0 : $urandom_range(1, 6)) @(posedge hclk);
    ahb.op_count = 2;
    ahb.set_op(0, 0, ID, 32'h0, 3'd2, NONSEQ, 0);
    ahb.set_op(1, 0, STEP, 32'h0, 3'd2, NONSEQ, 0);
    ahb.run(0);
    judge_read(0, $sformatf("%s: first ID read after the release", what), ID_VALUE, ID_VALUE);
    judge_read(1, $sformatf("%s: first STEP read after the release", what), STEP_RESET, STEP_RESET);

    cleared = 0;
    for (int polls = 0; polls < 200 && !cleared; polls++) begin
      ahb.op_count = 1;
      ahb.set_op(0, 0, STATUS, 32'h0, 3'd2, NONSEQ, 0);
      ahb.run(0);
      judge(0, $sformatf("%s: STATUS poll", what));
      if (ahb.done_flag[0] && !ahb.error_flag[0] && ahb.read_data[0][0])
        cleared = 1;
      polls_total++;
    end
    if (!cleared) begin
      fail($sformatf("%s: STATUS.CLEAR_DONE stays 0", what));
      return;
    end
    player.core_reset_end();

    ahb.check(ID, ID_VALUE, $sformatf("%s: ID", what));
    ahb.check(STEP, STEP_RESET, $sformatf("%s: STEP after the core reset", what));
    ahb.check(ORBIT, ORBIT_RESET, $sformatf("%s: ORBIT after the core reset", what));
  endtask

  // Registers given values that the core reset must clear, and a few idle
  // cycles, so that the trial starts in another phase of the two clocks
  logic [31:0] step_before;

  task automatic prepare();
    step_before = 32'($urandom_range(2, 254));
    if (step_before == WRITTEN)
      step_before++;
    ahb.write(STEP, step_before);
    ahb.write(ORBIT, 32'($urandom_range(100, 4000)));
    repeat ($urandom_range(0, 9)) @(posedge hclk);
  endtask

  // Calibration: wait states of a plain write, and the cycles in which the
  // request is up before the acknowledge reaches the slave
  int waits_min;
  int request_cycles_min;
  int request_cycles;
  bit counting = 1'b0;

`ifdef SLAVE_PROBES
  always @(negedge hclk)
    if (counting && dut.u_ahb_slave.state == SLAVE_BUSY && dut.u_ahb_slave.req && !dut.u_ahb_slave.ack_seen)
      request_cycles++;
`endif

  task automatic calibrate();
    waits_min = 1000;
    request_cycles_min = 1000;
    for (int i = 0; i < 10; i++) begin
      repeat ($urandom_range(0, 9)) @(posedge hclk);
      request_cycles = 0;
      counting = 1;
      ahb.op_count = 1;
      ahb.set_op(0, 1, STEP, 32'h1, 3'd2, NONSEQ, 0);
      ahb.run(0);
      counting = 0;
      if (ahb.error_flag[0] || !ahb.done_flag[0])
        fail("calibration write did not end with OKAY");
      if (ahb.wait_count[0] < waits_min)
        waits_min = ahb.wait_count[0];
      if (request_cycles < request_cycles_min)
        request_cycles_min = request_cycles;
    end
`ifdef SLAVE_PROBES
    $display("a write takes at least %0d wait states, with the request up for at least %0d cycles before the acknowledge",
             waits_min, request_cycles_min);
    if (request_cycles_min < 2)
      fail("the request is up too briefly for the split trials");
`else
    $display("a write takes at least %0d wait states", waits_min);
`endif
    if (waits_min < 3)
      fail("the handshake is too short for the trials");
  endtask

  // Natural trial. Kind 0 writes STEP, kind 1 reads ID or STEP, and kind 2
  // writes STEP and then reads STEP or ID at once. core_rst_n falls at a
  // random time while one of the transfers waits, and stays low from 80 ns
  // to about 200 ns.
  int waiting_falls;
  int inflight_okay;
  int inflight_error;

  task automatic natural_trial(input int trial);
    int kind;
    int target;
    int count;
    bit read_step;
    bit found;
    bit write_okay;
    real delay_ns;
    real hold_ns;
    logic [31:0] earlier;
    string what;

    kind = trial % 3;
    read_step = $urandom_range(0, 1) == 1;
    target = (kind == 2) ? $urandom_range(0, 1) : 0;
    what = $sformatf("natural trial %0d kind %0d", trial, kind);
    trial_name = what;
    prepare();

    count = (kind == 2) ? 2 : 1;
    ahb.op_count = count;
    if (kind == 1)
      ahb.set_op(0, 0, read_step ? STEP : ID, 32'h0, 3'd2, NONSEQ, 0);
    else
      ahb.set_op(0, 1, STEP, WRITTEN, 3'd2, NONSEQ, 0);
    if (kind == 2)
      ahb.set_op(1, 0, read_step ? STEP : ID, 32'h0, 3'd2, NONSEQ, 0);
    for (int i = 0; i < count; i++)
      ahb.address_edge[i] = -1;

    delay_ns = 0.001 * $urandom_range(1600, int'(1000.0 * (waits_min * hclk_period_ns - 0.5)));
    hold_ns = ($urandom_range(0, 3) == 0) ? MIN_RESET_NS : MIN_RESET_NS + 0.001 * $urandom_range(0, 120000);
    fork
      ahb.run(0);
      begin
        wait_data_phase(target, found);
        if (!found)
          fail($sformatf("%s: transfer %0d never reached its data phase", what, target));
        #((delay_ns - 1.5) * 1ns);
        core_reset_fall();
        #(hold_ns * 1ns);
        core_reset_rise();
      end
    join
    waiting_falls += fall_while_waiting;

    if (ahb.done_flag[target] && ahb.address_edge[target] <= fall_edge && ahb.done_time[target] > fall_time) begin
      if (ahb.error_flag[target])
        inflight_error++;
      else
        inflight_okay++;
    end

    if (kind == 0 || kind == 2)
      judge(0, $sformatf("%s: STEP write", what));
    write_okay = (kind != 1) && ahb.done_flag[0] && !ahb.error_flag[0];
    if (kind != 0) begin
      // A read of STEP taken after the fall can only end OKAY once the reset
      // has cleared it, so a refused write that was made later shows here.
      earlier = write_okay ? WRITTEN : step_before;
      if (read_step)
        judge_read(count - 1, $sformatf("%s: STEP read", what), earlier, STEP_RESET);
      else
        judge_read(count - 1, $sformatf("%s: ID read", what), ID_VALUE, ID_VALUE);
    end

    after_release(what);
  endtask

  // Split trial. The slave is in BUSY, about to raise the request (point 0)
  // or with the request up and no acknowledge yet (point 1). core_rst_n falls
  // just before an hclk edge, and right after that edge the slave's state and
  // request are set to ERROR_FIRST and 1, as a metastable or skewed view of
  // the fall could leave them. The force is released at once, so the flops
  // hold these values until they are next assigned.
  int split_done [2];
  int split_missed;

`ifdef SLAVE_PROBES
  task automatic split_trial(input int trial);
    int point;
    int edge_number;
    bit write;
    bit found;
    bit ready_to_split;
    real lead_ns;
    string what;

    point = trial % 2;
    write = (trial % 4) < 2;
    what = $sformatf("split trial %0d point %0d", trial, point);
    trial_name = what;
    prepare();

    ahb.op_count = 1;
    if (write)
      ahb.set_op(0, 1, STEP, WRITTEN, 3'd2, NONSEQ, 0);
    else
      ahb.set_op(0, 0, STEP, 32'h0, 3'd2, NONSEQ, 0);
    ahb.address_edge[0] = -1;

    edge_number = (point == 0) ? 1 : $urandom_range(2, 1 + request_cycles_min);
    lead_ns = 0.001 * $urandom_range(100, 1500);
    fork
      ahb.run(0);
      begin
        wait_data_phase(0, found);
        if (!found)
          fail($sformatf("%s: the transfer never reached its data phase", what));
        if (edge_number == 1) begin
          #((hclk_edge_time + hclk_period_ns - lead_ns - $realtime) * 1ns);
        end else begin
          repeat (edge_number - 1) @(posedge hclk);
          #((hclk_period_ns - lead_ns) * 1ns);
        end
        ready_to_split = dut.u_ahb_slave.state == SLAVE_BUSY && !dut.u_ahb_slave.ack_seen &&
                         dut.u_ahb_slave.req == (point == 1);
        core_reset_fall();
        @(posedge hclk);
        #100ps;
        if (ready_to_split) begin
          force dut.u_ahb_slave.state = dut.u_ahb_slave.ERROR_FIRST;
          force dut.u_ahb_slave.req = 1'b1;
          release dut.u_ahb_slave.state;
          release dut.u_ahb_slave.req;
          split_done[point]++;
        end else begin
          split_missed++;
        end
        #((fall_time + SPLIT_RESET_NS - $realtime) * 1ns);
        core_reset_rise();
      end
    join

    judge(0, $sformatf("%s: STEP %s", what, write ? "write" : "read"));
    if (!write)
      judge_read(0, $sformatf("%s: STEP read", what), step_before, STEP_RESET);

    after_release(what);
  endtask
`endif

  initial begin
    errors = 0;
    waiting_falls = 0;
    inflight_okay = 0;
    inflight_error = 0;
    split_done[0] = 0;
    split_done[1] = 0;
    split_missed = 0;
    polls_total = 0;
    $display("test core_reset, core_clk %0.3f ns, hclk %0.3f ns", core_period_ns, hclk_period_ns);

    // power-on reset, hresetn released on the first hclk edge after core_rst_n
    ahb.armed = 1;
    #(MIN_RESET_NS * 1ns);
    core_rst_n = 1;
    @(posedge hclk);
    #1ns;
    hresetn = 1;
    repeat (4) @(posedge core_clk);
    #1ns;
    player.core_reset_end();
    repeat (4) @(posedge hclk);
    fall_edge = 0;
    rise_edge = 0;
    fall_time = 0.0;

    calibrate();
    for (int i = 0; i < NATURAL_TRIALS; i++)
      natural_trial(i);
`ifdef SLAVE_PROBES
    for (int i = 0; i < SPLIT_TRIALS; i++)
      split_trial(i);
`endif

    $display("%0d natural trials: %0d falls while a transfer waited, the transfer then ended OKAY %0d times and ERROR %0d times",
             NATURAL_TRIALS, waiting_falls, inflight_okay, inflight_error);
`ifdef SLAVE_PROBES
    $display("%0d split trials: %0d before the request rose, %0d with the request up, %0d missed; %0d STATUS polls in all",
             SPLIT_TRIALS, split_done[0], split_done[1], split_missed, polls_total);
`endif
    // The run must place its falls where it means to, or it shows nothing.
    if (waiting_falls < NATURAL_TRIALS * 3 / 4)
      fail($sformatf("only %0d of %0d natural falls came while a transfer waited", waiting_falls, NATURAL_TRIALS));
    if (inflight_error == 0)
      fail("no transfer cut by a natural fall ended with ERROR");
`ifdef SLAVE_PROBES
    if (split_done[0] == 0 || split_done[1] == 0 || split_missed > SPLIT_TRIALS / 4)
      fail("the split trials did not reach both points of the handshake");
`endif
    $display("simulated %0.1f us", $realtime / 1000.0);
    if (errors + ahb.errors + player.errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors", errors + ahb.errors + player.errors);
    $finish;
  end

endmodule
