// Scan shift bench

module tb_scan;
  timeunit 1ns;
  timeprecision 1ps;

  localparam int CHAINS = 16;
  localparam real PERIOD = 5.0;
  localparam int WALK = 64;
  localparam int RANDOM = 192;
  localparam int PATTERN = 2 * WALK + RANDOM;
  localparam int MAX_LENGTH = 8192;
  localparam int SPARE = 32;
  localparam int SEED = 1;

  // Ports, functional inputs held at 0
  logic core_clk = 1'b0;
  logic ring_clk = 1'b0;
  logic core_rst_n = 1'b1;
  logic ring_rst_n = 1'b1;
  logic scan_en = 1'b1;
  logic [15:0] scan_in = 'x;
  wire [15:0] scan_out;
  wire pix_in_ready;
  wire cflow_in_ready;
  wire homog_in_ready;
  wire [63:0] flow_out_data;
  wire flow_out_valid;
  wire [7:0] ring_out_data;
  wire ring_out_valid;

  ofe dut (
    .pix_in_data('0),
    .pix_in_valid(1'b0),
    .pix_in_ready(pix_in_ready),
    .cflow_in_data('0),
    .cflow_in_valid(1'b0),
    .cflow_in_ready(cflow_in_ready),
    .homog_in_data('0),
    .homog_in_valid(1'b0),
    .homog_in_ready(homog_in_ready),
    .flow_out_data(flow_out_data),
    .flow_out_valid(flow_out_valid),
    .flow_out_ready(1'b0),
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .ring_in_data('0),
    .ring_in_valid(1'b0),
    .ring_out_data(ring_out_data),
    .ring_out_valid(ring_out_valid),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Both clocks at the shift rate, in phase as the tester gives them
  initial forever begin
    #(PERIOD / 2.0);
    core_clk = ~core_clk;
    ring_clk = ~ring_clk;
  end

  // Chain description
  int expected [CHAINS];
  int longest = 0;

  task automatic read_chains(string path);
    int file;
    int chain;
    int length;
    int rows = 0;
    string line;
    file = $fopen(path, "r");
    if (file == 0) $fatal(1, "scan: cannot open the chain description %s", path);
    void'($fgets(line, file));
    while ($fgets(line, file)) begin
      if ($sscanf(line, "%d %d", chain, length) != 2 || chain < 0 || chain >= CHAINS || length < 1
          || length > MAX_LENGTH) begin
        $fatal(1, "scan: unreadable row in %s: %s", path, line);
      end
      expected[chain] = length;
      if (length > longest) longest = length;
      rows++;
    end
    $fclose(file);
    if (rows != CHAINS) $fatal(1, "scan: %0d rows in %s, expected %0d", rows, path, CHAINS);
  endtask

  // Pattern per chain: a walking one, a walking zero at a position that differs per chain, then
  // random bits
  bit pattern [CHAINS][PATTERN];

  task automatic make_patterns(int seed);
    bit [31:0] state;
    state = 32'(seed) * 32'h9E37_79B9 + 32'd1;
    for (int chain = 0; chain < CHAINS; chain++) begin
      for (int bit_index = 0; bit_index < PATTERN; bit_index++) begin
        if (bit_index < WALK) pattern[chain][bit_index] = bit_index == 8 + 3 * chain;
        else if (bit_index < 2 * WALK) pattern[chain][bit_index] = bit_index != WALK + 8 + 3 * chain;
        else pattern[chain][bit_index] = state[16];
        state ^= state << 13;
        state ^= state >> 17;
        state ^= state << 5;
      end
    end
  endtask

  // Shift and record scan_out a quarter period before each edge
  logic observed [CHAINS][MAX_LENGTH + PATTERN + SPARE];

  function automatic bit pattern_at(int chain, int lag);
    bit flip;
    flip = lag % 2;
    for (int bit_index = 0; bit_index < PATTERN; bit_index++) begin
      if (observed[chain][lag + bit_index] !== (pattern[chain][bit_index] ^ flip)) return 1'b0;
    end
    return 1'b1;
  endfunction

  initial begin
    string chains_path;
    int cycles;
    int failures = 0;

    if (!$value$plusargs("chains=%s", chains_path)) $fatal(1, "scan: +chains=FILE is missing");
    read_chains(chains_path);
    make_patterns(SEED);
    cycles = longest + PATTERN + SPARE;
    $display("scan: %0d chains, longest %0d, shifting %0d cycles at %.1f ns with scan_en high", CHAINS, longest,
             cycles, PERIOD);

    // Apply each bit a quarter period after the edge, so that the chain takes bit 0 on the next edge.
    // scan_in is unknown before bit 0, so scan_out must stay unknown until the pattern arrives.
    @(posedge core_clk);
    for (int cycle = 0; cycle < cycles; cycle++) begin
      #(PERIOD / 4.0);
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = cycle < PATTERN ? pattern[chain][cycle] : 1'b0;
      end
      #(PERIOD / 2.0);
      for (int chain = 0; chain < CHAINS; chain++) begin
        observed[chain][cycle] = scan_out[chain];
      end
      @(posedge core_clk);
      if (cycle % 1000 == 999) $display("scan: %0d of %0d cycles shifted", cycle + 1, cycles);
    end

    // Find each chain's length as the lag at which the whole pattern comes out, and check that no
    // other lag fits. The output has passed through one inverting stage per flip-flop.
    $display("scan: chain  described  found  first known  result");
    for (int chain = 0; chain < CHAINS; chain++) begin
      automatic int found = -1;
      automatic int others = 0;
      automatic int first_known = -1;
      string verdict;
      for (int cycle = 0; cycle < cycles; cycle++) begin
        if (first_known < 0 && !$isunknown(observed[chain][cycle])) first_known = cycle;
      end
      for (int lag = 0; lag + PATTERN <= cycles; lag++) begin
        if (pattern_at(chain, lag)) begin
          if (found < 0) found = lag;
          else others++;
        end
      end
      if (found < 0) verdict = "FAIL, pattern not found at any length";
      else if (others != 0) verdict = $sformatf("FAIL, pattern found at %0d more lengths", others);
      else if (found != expected[chain]) verdict = "FAIL, length differs from the description";
      else if (first_known != found) verdict = "FAIL, output known before the pattern arrived";
      else verdict = "PASS";
      if (verdict != "PASS") failures++;
      $display("scan: %5d  %9d  %5d  %11d  %s", chain, expected[chain], found, first_known, verdict);
      if (found < 0) begin
        automatic int lag = expected[chain];
        for (int bit_index = 0; bit_index < PATTERN; bit_index++) begin
          if (observed[chain][lag + bit_index] !== (pattern[chain][bit_index] ^ (lag % 2))) begin
            $display("scan: chain %0d at the described length, first wrong bit %0d: %b, expected %b", chain,
                     bit_index, observed[chain][lag + bit_index], 1'(pattern[chain][bit_index] ^ (lag % 2)));
            break;
          end
        end
      end
    end
    if (failures == 0) $display("scan: PASS");
    else $display("scan: FAIL, %0d of %0d chains", failures, CHAINS);
    $finish;
  end

endmodule
