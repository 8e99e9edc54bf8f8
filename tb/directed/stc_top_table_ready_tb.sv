// Directed testbench of stc_top: table and running-sum accesses right after CTRL.UPDATE_EN clears under traffic
module stc_top_table_ready_tb;

  import stc_pkg::LANES;

  localparam int MODULE_BITS = 7 * LANES;
  localparam int MEMORIES = LANES / 4;
  localparam logic [15:0] CTRL = 16'h0004;
  localparam logic [15:0] STATUS = 16'h0008;
  localparam logic [15:0] STEP = 16'h0010;
  localparam logic [1:0] NONSEQ = 2'b10;
  localparam real RESET_NS = 80.0;
  localparam int TRIALS = 48;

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

  function automatic logic [15:0] table_addr(int memory, int word);
    return 16'h8000 + 16'(memory * 16'h400) + 16'(word * 4);
  endfunction

  function automatic logic [15:0] sum_addr(int module_number, int class_number);
    return 16'h0100 + 16'(4 * (16 * module_number + class_number));
  endfunction

  int errors;
  bit traffic = 1'b0;

  // Traffic with updates from the BCR on, until the run ends
  initial begin
    wait (traffic);
    player.random_traffic(400 * TRIALS, 0);
  end

  function automatic void fail(string text);
    errors++;
    if (errors <= 30)
      $display("ERROR %0.3f ns: %s", $realtime, text);
  endfunction

  // Watchdog
  initial begin
    #(2ms);
    $display("ERROR watchdog, the run did not finish");
    $display("BENCH FAIL watchdog");
    $finish;
  end

  task automatic wait_status(input int bit_number, input string what);
    logic [31:0] status;
    for (int polls = 0; polls < 200; polls++) begin
      ahb.read(STATUS, status);
      if (status[bit_number])
        return;
    end
    fail($sformatf("%s stays 0", what));
  endtask

  // One trial. With updates running, CTRL = 0 is followed at once by a
  // running-sum write, a table write and the reads of both, all in one
  // train of transfers. Every ranges register is at its reset value, so
  // every crossing is of class 0, and updates go to the sums and words of
  // class 0. A write that ends with OKAY was taken while TABLE_READY was 1,
  // when no update is left in the pipeline and none is issued, so it must
  // read back as written, now and once the table is ready.
  int sum_taken;
  int table_taken;
  int moved;
  bit have_sums;
  logic [31:0] last_sums [4];

  task automatic trial();
    int          module_number;
    int          memory;
    int          word;
    logic [31:0] sum_value;
    logic [31:0] table_value;
    logic [31:0] data;
    bit          sum_written;
    bit          table_written;

    module_number = $urandom_range(0, 3);
    memory = $urandom_range(0, MEMORIES - 1);
    word = $urandom_range(0, 15);
    sum_value = {8'h00, 24'($urandom)};
    table_value = $urandom;

    ahb.write(CTRL, 32'h1);
    repeat ($urandom_range(4, 40)) @(posedge hclk);
    ahb.op_count = 5;
    ahb.set_op(0, 1, CTRL, 32'h0, 3'd2, NONSEQ, 0);
    ahb.set_op(1, 1, sum_addr(module_number, 0), sum_value, 3'd2, NONSEQ, 0);
    ahb.set_op(2, 1, table_addr(memory, word), table_value, 3'd2, NONSEQ, 0);
    ahb.set_op(3, 0, sum_addr(module_number, 0), 32'h0, 3'd2, NONSEQ, 0);
    ahb.set_op(4, 0, table_addr(memory, word), 32'h0, 3'd2, NONSEQ, 0);
    ahb.run(0);
    for (int i = 0; i < 5; i++)
      if (!ahb.done_flag[i])
        fail($sformatf("transfer %0d of the train did not complete", i));
    if (ahb.error_flag[0])
      fail("CTRL = 0 got ERROR");
    sum_written = !ahb.error_flag[1];
    table_written = !ahb.error_flag[2];
    sum_taken += sum_written;
    table_taken += table_written;
    if (sum_written && !ahb.error_flag[3] && ahb.read_data[3] !== sum_value)
      fail($sformatf("SUM%0d_0 reads 0x%08h right after a write of 0x%08h that ended OKAY", module_number,
                     ahb.read_data[3], sum_value));
    if (table_written && !ahb.error_flag[4] && ahb.read_data[4] !== table_value)
      fail($sformatf("table word 0x%04h reads 0x%08h right after a write of 0x%08h that ended OKAY",
                     table_addr(memory, word), ahb.read_data[4], table_value));

    wait_status(2, "STATUS.TABLE_READY after CTRL = 0");
    if (sum_written) begin
      ahb.read(sum_addr(module_number, 0), data);
      if (data !== sum_value)
        fail($sformatf("SUM%0d_0 reads 0x%08h once the table is ready, after a write of 0x%08h that ended OKAY",
                       module_number, data, sum_value));
    end
    if (table_written) begin
      ahb.read(table_addr(memory, word), data);
      if (data !== table_value)
        fail($sformatf("table word 0x%04h reads 0x%08h once the table is ready, after a write of 0x%08h that ended OKAY",
                       table_addr(memory, word), data, table_value));
    end

    // A sum that the train did not write and that moved since the last
    // trial shows that updates ran up to the clear of UPDATE_EN.
    for (int m = 0; m < 4; m++) begin
      ahb.read(sum_addr(m, 0), data);
      if (have_sums && m != module_number && data !== last_sums[m]) begin
        moved++;
        break;
      end
    end
    for (int m = 0; m < 4; m++)
      ahb.read(sum_addr(m, 0), last_sums[m]);
    have_sums = 1;
  endtask

  initial begin
    errors = 0;
    sum_taken = 0;
    table_taken = 0;
    moved = 0;
    have_sums = 0;
    $display("test table_ready, core_clk %0.3f ns, hclk %0.3f ns", core_period_ns, hclk_period_ns);

    // power-on reset, hresetn released on the first hclk edge after core_rst_n
    ahb.armed = 1;
    #(RESET_NS * 1ns);
    core_rst_n = 1;
    @(posedge hclk);
    #1ns;
    hresetn = 1;
    repeat (4) @(posedge core_clk);
    #1ns;
    player.core_reset_end();
    repeat (4) @(posedge hclk);
    wait_status(0, "STATUS.CLEAR_DONE");

    // Large steps, so that every update moves its sum. A BCR sets the phase
    // and traffic with updates runs from then on.
    ahb.write(STEP, 32'd200);
    @(posedge core_clk);
    #1ns;
    player.drive_command(2'd1);
    traffic = 1;
    repeat (32) @(posedge core_clk);
    for (int i = 0; i < TRIALS; i++)
      trial();
    $display("%0d trials: running-sum writes taken %0d times, table writes %0d times, other sums moved in %0d",
             TRIALS, sum_taken, table_taken, moved);
    // The run must take accesses in the train while updates run, or it shows nothing.
    if (sum_taken == 0 || table_taken == 0)
      fail("no write of a train ended with OKAY");
    if (moved < TRIALS / 2)
      fail($sformatf("the sums moved between only %0d of %0d trials, so updates hardly ran", moved, TRIALS));
    $display("simulated %0.1f us", $realtime / 1000.0);
    if (errors + ahb.errors + player.errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors", errors + ahb.errors + player.errors);
    $finish;
  end

endmodule
