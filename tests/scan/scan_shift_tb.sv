// Scan shift through every chain of the stc_top netlist, or of stc_part with PARTITION defined
`timescale 1ns/1ps

module scan_shift_tb;
`ifdef PARTITION
  localparam int Chains = 2;
`else
  localparam int Chains = 12;
`endif
  localparam time HalfPeriod = 20ns;

  logic core_clk = 1'b0;
  logic hclk = 1'b0;
  logic [Chains-1:0] scan_in = '0;
  wire [Chains-1:0] scan_out;

  // Shift mode: scan_en and test_mode high, resets released, data inputs low
`ifdef PARTITION
  stc_part dut (
    .core_clk(core_clk),
    .core_rst_n(1'b1),
    .scan_en(1'b1),
    .test_mode(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .beat(1'b0),
    .tap_sel(1'b0),
    .cfg_write(1'b0),
    .cfg_addr('0),
    .cfg_wdata('0),
    .cell_in('0),
    .density('0),
    .module_id('0),
    .cfg_rdata(),
    .obj_data(),
    .tap_cells()
  );
`else
  stc_top dut (
    .core_clk(core_clk),
    .core_rst_n(1'b1),
    .hclk(hclk),
    .hresetn(1'b1),
    .scan_en(1'b1),
    .test_mode(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .mod0_cells('0),
    .mod1_cells('0),
    .mod2_cells('0),
    .mod3_cells('0),
    .fast_cmd('0),
    .hsel(1'b0),
    .haddr('0),
    .htrans('0),
    .hwrite(1'b0),
    .hsize('0),
    .hwdata('0),
    .hready(1'b1),
    .hrdata(),
    .hreadyout(),
    .hresp(),
    .slot_data(),
    .slot_first(),
    .slot_trunc()
  );
`endif

  // Both clocks at 40 ns and in phase; no chain mixes them
  always #HalfPeriod core_clk = ~core_clk;
  always #HalfPeriod hclk = ~hclk;

  int length [Chains];
  bit inverted [Chains];
  logic [31:0] state [Chains];
  bit pattern [Chains][$];
  int checked [Chains];
  int wrong [Chains];

  function automatic bit next_bit(int chain);
    state[chain] = {state[chain][30:0], 1'b0} ^ (state[chain][31] ? 32'h0040_0007 : 32'h0);
    return state[chain][0];
  endfunction

  initial begin
    int longest;
    int seed;
    int errors;

    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    longest = 0;
    for (int chain = 0; chain < Chains; chain++) begin
      int flip;
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), length[chain]) ||
          !$value$plusargs($sformatf("inverted%0d=%%d", chain), flip)) begin
        $fatal(1, "scan_shift: no length or inversion given for chain %0d", chain);
      end
      inverted[chain] = flip[0];
      longest = (length[chain] > longest) ? length[chain] : longest;
      state[chain] = 32'h9e37_79b9 ^ (seed * 32'h0001_0003) ^ (chain * 32'h0101_0101);
    end

    // A pattern bit goes in before each rising edge. After edge n the last flop holds bit
    // n - length, which is then on scan_out until the next edge. The longest chain is shifted
    // twice over, so that every chain passes at least its own length of pattern.
    for (int chain = 0; chain < Chains; chain++) begin
      pattern[chain].push_back(next_bit(chain));
      scan_in[chain] = pattern[chain][0];
    end
    for (int edges = 1; edges <= 2 * longest; edges++) begin
      @(posedge core_clk);
      @(negedge core_clk);
      for (int chain = 0; chain < Chains; chain++) begin
        if (edges >= length[chain]) begin
          logic expected;
          expected = pattern[chain][edges - length[chain]] ^ inverted[chain];
          checked[chain]++;
          if (scan_out[chain] !== expected) begin
            if (wrong[chain] < 5) begin
              $display("scan_shift: chain %0d after %0d edges: scan_out %b, expected %b", chain, edges,
                       scan_out[chain], expected);
            end
            wrong[chain]++;
          end
        end
        pattern[chain].push_back(next_bit(chain));
        scan_in[chain] = pattern[chain][edges];
      end
    end

    errors = 0;
    for (int chain = 0; chain < Chains; chain++) begin
      $display("scan_shift: chain %0d, %0d flops, %0d bits checked, %0d wrong", chain, length[chain],
               checked[chain], wrong[chain]);
      errors += wrong[chain];
    end
    $display("scan_shift: %0d chains, %0d wrong", Chains, errors);
    if (errors != 0) begin
      $error("scan_shift: %0d bits arrived wrong", errors);
    end
    $finish;
  end
endmodule
