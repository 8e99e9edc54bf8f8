// Directed testbench of stc_part: full and empty positions in turn, played from the model's vectors
module stc_part_alternate_tb;

  import stc_pkg::LANES;

  // Sizes that follow LANES
  localparam int CELL_BITS = 7 * LANES;
  localparam int TAP_BITS = 7 * LANES / 2;
  localparam int OBJECTS = LANES / 4;
  localparam int OBJECT_BITS = 24 * OBJECTS;
  localparam int OUTPUT_BITS = OBJECT_BITS + TAP_BITS + 32;

  // Vector lines as the partition bench has them: a marker digit, eight
  // control bits, cfg_addr, cfg_wdata, density, cell_in, then the expected
  // obj_data, tap_cells and cfg_rdata, and the mask number.
  localparam int MASK_NUMBER_BITS = 16;
  localparam int INPUT_BITS = 4 + 8 + 4 + 32 + 16 + CELL_BITS;
  localparam int LINE_BITS = INPUT_BITS + OUTPUT_BITS + MASK_NUMBER_BITS;
  localparam int MAX_CYCLES = 8192;
  localparam int MAX_MASKS = 64;
  localparam int PRINT_LIMIT = 20;
  localparam int UNKNOWN_PRINT_LIMIT = 3;
  localparam string FOLDER = "tests/directed";

  // Clock
  real period_ns;
  logic core_clk = 1'b0;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 12.5;
  end

  initial begin
    #1ps;
    forever begin
      #(period_ns / 2.0 * 1ns) core_clk = 1'b1;
      #(period_ns / 2.0 * 1ns) core_clk = 1'b0;
    end
  end

  // Ports
  logic                   core_rst_n = 1'b0;
  logic                   scan_en = 1'b0;
  logic                   test_mode = 1'b0;
  logic [1:0]             scan_in = 2'b00;
  logic [1:0]             scan_out;
  logic [CELL_BITS-1:0]   cell_in = '0;
  logic                   beat = 1'b0;
  logic                   tap_sel = 1'b0;
  logic [15:0]            density = '0;
  logic [TAP_BITS-1:0]    tap_cells;
  logic [OBJECT_BITS-1:0] obj_data;
  logic [1:0]             module_id = 2'b00;
  logic                   cfg_write = 1'b0;
  logic [3:0]             cfg_addr = '0;
  logic [31:0]            cfg_wdata = '0;
  logic [31:0]            cfg_rdata;

  stc_part dut (
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in),
    .scan_out   (scan_out),
    .cell_in    (cell_in),
    .beat       (beat),
    .tap_sel    (tap_sel),
    .density    (density),
    .tap_cells  (tap_cells),
    .obj_data   (obj_data),
    .module_id  (module_id),
    .cfg_write  (cfg_write),
    .cfg_addr   (cfg_addr),
    .cfg_wdata  (cfg_wdata),
    .cfg_rdata  (cfg_rdata)
  );

  // Vectors and results
  logic [LINE_BITS-1:0]   lines [MAX_CYCLES];
  logic [OUTPUT_BITS+3:0] masks [MAX_MASKS];
  string test_name;
  int    length;
  int    mask_count;
  int    errors;
  int    mismatches;
  int    checked_bits;
  int    stale_objects;
  int    unknown_objects;
  int    wrong_objects;
  int    full_to_empty;

  function automatic void fail(string text);
    errors++;
    if (errors <= PRINT_LIMIT)
      $display("ERROR %s", text);
  endfunction

  function automatic int file_lanes(string path);
    int handle;
    string text;
    int lanes;
    lanes = -1;
    handle = $fopen(path, "r");
    if (handle == 0)
      return lanes;
    text = "";
    void'($fgets(text, handle));
    $fclose(handle);
    for (int i = 0; i + 6 <= text.len(); i++)
      if (text.substr(i, i + 5) == "LANES ")
        void'($sscanf(text.substr(i + 6, text.len() - 1), "%d", lanes));
    return lanes;
  endfunction

  // Every written line starts with the marker digit 1, so the first line
  // that still holds zeros after the read ends the list.
  task automatic load(input string name);
    string cycles_path;
    string masks_path;
    cycles_path = {FOLDER, "/", name, ".hex"};
    masks_path = {FOLDER, "/", name, "_mask.hex"};
    if (file_lanes(cycles_path) != LANES || file_lanes(masks_path) != LANES) begin
      fail($sformatf("%s: vector files missing or made at another LANES than %0d", name, LANES));
      return;
    end
    for (int i = 0; i < MAX_CYCLES; i++)
      lines[i] = '0;
    for (int i = 0; i < MAX_MASKS; i++)
      masks[i] = '0;
    $readmemh(cycles_path, lines);
    $readmemh(masks_path, masks);
    length = 0;
    while (length < MAX_CYCLES && lines[length][LINE_BITS-1 -: 4] == 4'h1)
      length++;
    if (length == MAX_CYCLES)
      fail($sformatf("%s: more than %0d cycles", name, MAX_CYCLES - 1));
    mask_count = 0;
    while (mask_count < MAX_MASKS && masks[mask_count][OUTPUT_BITS+3 -: 4] == 4'h1)
      mask_count++;
    if (length == 0)
      fail($sformatf("%s: no cycles", name));
  endtask

  // Objects are reported by output lane. A lane that shows the object of
  // the cycle before where the model has an empty one is a stale object.
  // Unknown objects are reported apart, because a register that never loads
  // stays unknown from power-up and would hide the known values.
  logic [OBJECT_BITS-1:0] last_objects = '0;
  logic [OBJECT_BITS-1:0] last_expected = '0;

  function automatic void compare(int cycle, logic [LINE_BITS-1:0] line);
    logic [OUTPUT_BITS-1:0] expected;
    logic [OUTPUT_BITS-1:0] actual;
    logic [OUTPUT_BITS-1:0] mask;
    logic [23:0] want;
    logic [23:0] seen;
    logic [23:0] previous;
    int number;
    expected = line[MASK_NUMBER_BITS +: OUTPUT_BITS];
    number = int'(line[MASK_NUMBER_BITS-1:0]);
    if (number >= mask_count) begin
      fail($sformatf("cycle %0d: mask %0d is not in the mask table", cycle, number));
      return;
    end
    mask = masks[number][OUTPUT_BITS-1:0];
    actual = {obj_data, tap_cells, cfg_rdata};
    checked_bits += OUTPUT_BITS - $countones(mask);

    for (int lane = 0; lane < OBJECTS; lane++) begin
      if (mask[32 + TAP_BITS + 24 * lane +: 24] != '0)
        continue;
      want = expected[32 + TAP_BITS + 24 * lane +: 24];
      seen = obj_data[24 * lane +: 24];
      previous = last_objects[24 * lane +: 24];
      if (want == '0 && last_expected[24 * lane +: 24] != '0)
        full_to_empty++;
      if (seen === want)
        continue;
      if ($isunknown(seen)) begin
        unknown_objects++;
        if (unknown_objects <= UNKNOWN_PRINT_LIMIT)
          $display("ERROR cycle %0d lane %0d: object 0x%06h is unknown, expected 0x%06h", cycle, lane, seen, want);
        continue;
      end
      wrong_objects++;
      if (want == '0 && seen != '0 && seen === previous)
        stale_objects++;
      if (wrong_objects <= PRINT_LIMIT)
        $display("ERROR cycle %0d lane %0d: object 0x%06h, expected 0x%06h (0x%06h in the cycle before)%s",
                 cycle, lane, seen, want, previous, want == '0 && seen === previous ? ", a stale object" : "");
    end
    last_objects = obj_data;
    last_expected = expected[32 + TAP_BITS +: OBJECT_BITS];

    if ((actual & ~mask) === (expected & ~mask))
      return;
    mismatches++;
    if (mismatches <= PRINT_LIMIT && (actual[31 + TAP_BITS:0] & ~mask[31 + TAP_BITS:0])
                                     !== (expected[31 + TAP_BITS:0] & ~mask[31 + TAP_BITS:0]))
      $display("ERROR cycle %0d: tap_cells 0x%0h cfg_rdata 0x%08h, expected 0x%0h and 0x%08h", cycle, tap_cells,
               cfg_rdata, expected[32 +: TAP_BITS], expected[31:0]);
  endfunction

  function automatic void drive(logic [LINE_BITS-1:0] line);
    logic [INPUT_BITS-1:0] inputs;
    inputs = line[LINE_BITS-1 -: INPUT_BITS];
    cell_in = inputs[0 +: CELL_BITS];
    density = inputs[CELL_BITS +: 16];
    cfg_wdata = inputs[CELL_BITS + 16 +: 32];
    cfg_addr = inputs[CELL_BITS + 48 +: 4];
    core_rst_n = inputs[CELL_BITS + 52 + 7];
    test_mode = inputs[CELL_BITS + 52 + 6];
    beat = inputs[CELL_BITS + 52 + 5];
    tap_sel = inputs[CELL_BITS + 52 + 4];
    module_id = inputs[CELL_BITS + 52 + 2 +: 2];
    cfg_write = inputs[CELL_BITS + 52 + 1];
    scan_en = inputs[CELL_BITS + 52 + 0];
  endfunction

  // Watchdog, a hundred cycles past the vectors
  bit loaded = 1'b0;

  initial begin
    wait (loaded);
    #((length + 100) * period_ns * 1ns);
    $display("ERROR watchdog, the run did not finish");
    $display("BENCH FAIL watchdog");
    $finish;
  end

  // Line n holds the inputs of cycle n and the outputs expected in it, both
  // handled at the falling edge.
  initial begin
    errors = 0;
    mismatches = 0;
    checked_bits = 0;
    stale_objects = 0;
    unknown_objects = 0;
    wrong_objects = 0;
    full_to_empty = 0;
    length = 0;
    mask_count = 0;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "part_alternate";
    load(test_name);
    loaded = 1'b1;
    $display("test %s: %0d cycles, %0d masks, clock %0.3f ns", test_name, length, mask_count, period_ns);

    for (int cycle = 0; cycle < length; cycle++) begin
      @(negedge core_clk);
      compare(cycle, lines[cycle]);
      drive(lines[cycle]);
    end
    @(negedge core_clk);

    $display("checked %0d output bits in %0d cycles, %0d lanes went from an object to an empty one", checked_bits,
             length, full_to_empty);
    // A run that never empties a full lane tests nothing of what it is for.
    if (full_to_empty == 0)
      fail("no lane went from an object to an empty one");
    if (errors == 0 && mismatches == 0 && length > 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d differing cycles, %0d wrong objects of which %0d stale, %0d unknown objects, %0d other errors",
               mismatches, wrong_objects, stale_objects, unknown_objects, errors);
    $finish;
  end

endmodule
