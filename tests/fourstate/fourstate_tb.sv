// Four-state reset check of stc_top: control outputs stay known once a reset has acted
`timescale 1ns / 1ps

module tb;

  import stc_pkg::*;

  localparam real CORE_HALF_NS = 6.25;
  localparam real HCLK_HALF_NS = 10.0;
  localparam real RESET_NS = 80.0;
  localparam int CLEAR_TIMEOUT = 2000;
  localparam int ACCESS_TIMEOUT = 200;
  localparam real WATCHDOG_NS = 100_000.0;

  localparam logic [15:0] ID = 16'h0000;
  localparam logic [15:0] CTRL = 16'h0004;
  localparam logic [15:0] STATUS = 16'h0008;
  localparam logic [15:0] ORBIT = 16'h000C;
  localparam logic [15:0] STEP = 16'h0010;
  localparam logic [15:0] RANGE = 16'h0040;
  localparam logic [15:0] PARTITION = 16'h0080;
  localparam logic [15:0] TABLE = 16'h8000;

  logic               core_clk;
  logic               hclk;
  logic               core_rst_n;
  logic               hresetn;
  logic [7*LANES-1:0] cells [4];
  logic [1:0]         fast_cmd;
  logic [95:0]        slot_data;
  logic               slot_first;
  logic               slot_trunc;
  logic               hsel;
  logic [1:0]         htrans;
  logic               hwrite;
  logic [2:0]         hsize;
  logic               hready;
  logic [15:0]        haddr;
  logic [31:0]        hwdata;
  logic [31:0]        hrdata;
  logic               hreadyout;
  logic               hresp;
  logic [11:0]        scan_out;

  // One slave on the bus, so its own response is the bus ready
  assign hready = hreadyout;

  stc_top dut (
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .mod0_cells (cells[0]),
    .mod1_cells (cells[1]),
    .mod2_cells (cells[2]),
    .mod3_cells (cells[3]),
    .fast_cmd   (fast_cmd),
    .slot_data  (slot_data),
    .slot_first (slot_first),
    .slot_trunc (slot_trunc),
    .hclk       (hclk),
    .hresetn    (hresetn),
    .hsel       (hsel),
    .htrans     (htrans),
    .hwrite     (hwrite),
    .hsize      (hsize),
    .hready     (hready),
    .haddr      (haddr),
    .hwdata     (hwdata),
    .hrdata     (hrdata),
    .hreadyout  (hreadyout),
    .hresp      (hresp),
    .scan_en    (1'b0),
    .test_mode  (1'b0),
    .scan_in    (12'h0),
    .scan_out   (scan_out)
  );

  // The memory model reports every access unless told otherwise. A defparam cannot sit in a
  // generate loop here, so the four memories of LANES = 16 are named one by one.
  // In a routed netlist the hierarchy is flat and the memories keep their paths as names.
`ifdef NETLIST
  defparam dut.\g_memory[0].u_sram.u_macro .VERBOSE = 0;
  defparam dut.\g_memory[1].u_sram.u_macro .VERBOSE = 0;
  defparam dut.\g_memory[2].u_sram.u_macro .VERBOSE = 0;
  defparam dut.\g_memory[3].u_sram.u_macro .VERBOSE = 0;
`else
  defparam dut.g_memory[0].u_sram.u_macro.VERBOSE = 0;
  defparam dut.g_memory[1].u_sram.u_macro.VERBOSE = 0;
  defparam dut.g_memory[2].u_sram.u_macro.VERBOSE = 0;
  defparam dut.g_memory[3].u_sram.u_macro.VERBOSE = 0;
`endif

  // Clocks
  initial begin
    core_clk = 1'b0;
    forever #(CORE_HALF_NS) core_clk = ~core_clk;
  end

  initial begin
    hclk = 1'b0;
    #(3.1);
    forever #(HCLK_HALF_NS) hclk = ~hclk;
  end

  // Output watch
  // Each domain is armed at its first rising edge after its reset is asserted, which covers a
  // synchronous reset as well as an asynchronous one. slot_data is armed once the core domain
  // has left its first reset.
  bit core_armed;
  bit data_armed;
  bit ahb_armed;
  int core_samples;
  int ahb_samples;
  int unknowns;
  int frames;
  int filled;
  int gates;
  int gate_unknowns;
  bit gates_armed;

  // Data registers have no reset and are flushed by the running clock, so enables that come
  // from them are watched once the pipeline from the module pins to the arrival register, about
  // nine cycles deep, has been flushed after the first reset.
  localparam int FLUSH_CYCLES = 16;

  initial begin
    wait (data_armed);
    repeat (FLUSH_CYCLES) @(posedge core_clk);
    gates_armed = 1'b1;
  end

  function automatic void unknown(string text);
    unknowns++;
    if (unknowns <= 20)
      $display("X at %0.3f ns: %s", $realtime, text);
  endfunction

  always @(negedge core_clk) begin
    if (core_armed) begin
      core_samples++;
      if ($isunknown(slot_first))
        unknown($sformatf("slot_first = %b", slot_first));
      if ($isunknown(slot_trunc))
        unknown($sformatf("slot_trunc = %b", slot_trunc));
    end
    if (data_armed && $isunknown(slot_data))
      unknown($sformatf("slot_data = %h", slot_data));
    if (slot_first === 1'b1)
      frames++;
    if (slot_data !== '0 && !$isunknown(slot_data))
      filled++;
  end

  always @(negedge hclk) begin
    if (ahb_armed) begin
      ahb_samples++;
      if ($isunknown(hreadyout))
        unknown($sformatf("hreadyout = %b", hreadyout));
      if ($isunknown(hresp))
        unknown($sformatf("hresp = %b", hresp));
    end
  end

  // Module inputs: random codes every cycle
  bit traffic;

  always @(posedge core_clk) begin
    for (int m = 0; m < 4; m++)
      for (int lane = 0; lane < LANES; lane++)
        cells[m][7*lane +: 7] <= traffic ? 7'($urandom_range(0, 63)) : 7'h0;
  end

  task automatic send_bcr();
    @(posedge core_clk);
    fast_cmd <= 2'd1;
    @(posedge core_clk);
    fast_cmd <= 2'd0;
  endtask

  // AHB-Lite master, one transfer at a time
  bit abandon;

  task automatic ahb_access(input bit write, input logic [15:0] address, input logic [31:0] data,
                            output logic [31:0] read_data, output bit error);
    int waited;
    @(negedge hclk);
    hsel = 1'b1;
    htrans = 2'b10;
    hwrite = write;
    hsize = 3'd2;
    haddr = address;
    waited = 0;
    while (hready !== 1'b1 && !abandon && waited < ACCESS_TIMEOUT) begin
      @(negedge hclk);
      waited++;
    end
    @(posedge hclk);

    // Data phase, sampled in mid-cycle
    @(negedge hclk);
    hsel = 1'b0;
    htrans = 2'b00;
    hwdata = write ? data : 32'h0;
    waited = 0;
    while (hreadyout !== 1'b1 && !abandon && waited < ACCESS_TIMEOUT) begin
      @(negedge hclk);
      waited++;
    end
    if (waited >= ACCESS_TIMEOUT)
      $error("AHB transfer to %h did not end", address);
    read_data = hrdata;
    error = hresp;
    @(posedge hclk);
  endtask

  task automatic ahb_write(input logic [15:0] address, input logic [31:0] data);
    logic [31:0] ignored;
    bit error;
    ahb_access(1'b1, address, data, ignored, error);
  endtask

  task automatic ahb_read(input logic [15:0] address, output logic [31:0] data);
    bit error;
    ahb_access(1'b0, address, 32'h0, data, error);
  endtask

  task automatic wait_clear();
    logic [31:0] status;
    int polls;
    status = '0;
    for (polls = 0; polls < CLEAR_TIMEOUT && status[0] !== 1'b1; polls++)
      ahb_read(STATUS, status);
    if (status[0] !== 1'b1)
      $error("STATUS.CLEAR_DONE never rose");
  endtask

  task automatic configure();
    ahb_write(ORBIT, 32'd40);
    ahb_write(STEP, 32'($urandom_range(1, 8)));
    ahb_write(RANGE, 32'h0009_0000);
    ahb_write(RANGE + 4, 32'h0027_0014);
    for (int m = 0; m < 4; m++) begin
      ahb_write(PARTITION + 16'(32 * m), $urandom);
      ahb_write(PARTITION + 16'(32 * m + 4), 32'($urandom_range(0, 400)));
      for (int r = 0; r < LANES / 8; r++)
        ahb_write(PARTITION + 16'(32 * m + 8 + 4 * r), $urandom);
    end
    ahb_write(CTRL, 32'h1);
  endtask

  // Arms a domain's watch at its first rising edge after its reset falls.
  task automatic arm_core();
    @(posedge core_clk);
    core_armed = 1'b1;
  endtask

  task automatic arm_ahb();
    @(posedge hclk);
    ahb_armed = 1'b1;
  endtask

  task automatic core_reset(real low_ns);
    core_rst_n = 1'b0;
    fork
      arm_core();
    join_none
    #(low_ns);
    core_rst_n = 1'b1;
    repeat (3) @(posedge core_clk);
    data_armed = 1'b1;
  endtask

  task automatic ahb_reset(real low_ns);
    hresetn = 1'b0;
    abandon = 1'b1;
    fork
      arm_ahb();
    join_none
    #(low_ns);
    @(posedge hclk);
    #1;
    hresetn = 1'b1;
    abandon = 1'b0;
  endtask

  initial begin
    #(WATCHDOG_NS);
    $error("bench did not finish in %0.0f ns", WATCHDOG_NS);
    $finish;
  end

  initial begin
    logic [31:0] data;
    bit error;

    core_rst_n = 1'b1;
    hresetn = 1'b1;
    fast_cmd = 2'd0;
    hsel = 1'b0;
    htrans = 2'b00;
    hwrite = 1'b0;
    hsize = 3'd2;
    haddr = '0;
    hwdata = '0;
    traffic = 1'b0;
    for (int m = 0; m < 4; m++)
      cells[m] = '0;
    #(1.0);

    // Both resets from power-up
    fork
      core_reset(RESET_NS + $urandom_range(0, 40));
      ahb_reset(RESET_NS + $urandom_range(0, 40));
    join
    ahb_read(ID, data);
    if (data !== {16'h5354, 8'h03, 8'(LANES)})
      $error("ID reads %h", data);
    wait_clear();
    configure();
    traffic = 1'b1;
    repeat ($urandom_range(0, 5)) @(posedge core_clk);
    send_bcr();
    repeat (200) @(posedge core_clk);
    ahb_access(1'b0, TABLE, 32'h0, data, error);

    // Core reset alone, in mid-traffic and during a transfer
    fork
      ahb_read(STATUS, data);
      begin
        repeat ($urandom_range(1, 4)) @(posedge hclk);
        core_reset(RESET_NS);
      end
    join
    ahb_read(ID, data);
    repeat (50) @(posedge core_clk);
    wait_clear();
    configure();
    send_bcr();
    repeat (150) @(posedge core_clk);

    // AHB reset alone, during a transfer, then a transfer in the first cycle after it
    fork
      ahb_read(STATUS, data);
      begin
        repeat ($urandom_range(1, 3)) @(posedge hclk);
        ahb_reset(RESET_NS);
      end
    join
    ahb_read(ID, data);
    repeat (100) @(posedge core_clk);
    traffic = 1'b0;
    repeat (30) @(posedge core_clk);

    // A run in which no frame reached the pins has not exercised the outputs.
    if (!core_armed || !data_armed || !ahb_armed || frames == 0 || filled == 0)
      $error("outputs not exercised: %0d frames, %0d cycles with objects", frames, filled);
    if (unknowns != 0)
      $error("%0d unknown control outputs", unknowns);
`ifndef NETLIST
    if (gates == 0) begin
      $error("no clock-gate enable was watched");
      gate_unknowns++;
    end
    if (gate_unknowns != 0)
      $error("%0d unknown clock-gate enables", gate_unknowns);
    $display("clock gates: %0d enables watched, %0d unknown samples", gates, gate_unknowns);
`endif
    $display("fourstate: %0d core_clk and %0d hclk samples, %0d frames, %0d cycles with objects, %0d unknown",
             core_samples, ahb_samples, frames, filled, unknowns + gate_unknowns);
    $finish;
  end

endmodule

`ifndef NETLIST
// Every clock gate's enable is known once the core domain has left its first reset and the
// pipeline has been flushed, so that no gated register takes an unknown clock.
module gate_enable_watch (
  input logic clk,
  input logic enable
);

  initial tb.gates++;

  always @(negedge clk) begin
    if (tb.gates_armed && $isunknown(enable)) begin
      tb.gate_unknowns++;
      if (tb.gate_unknowns <= 20)
        $display("X at %0.3f ns: enable of %m", $realtime);
    end
  end

endmodule

bind stc_clock_gate gate_enable_watch u_enable_watch (
  .clk    (clk),
  .enable (enable)
);
`endif
