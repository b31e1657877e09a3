// Four-state reset bench

module tb_fourstate;
  timeunit 1ns;
  timeprecision 1ps;

  localparam real CORE_PERIOD = 0.6734;
  localparam real RING_PERIOD = 10.0;
  localparam real RING_PHASE = 3.3;
  localparam real RESET_START = 0.01;
  localparam real RESET_NS = 40.0;
  localparam int RESET_ACTS = 3;
  localparam real RUN_NS = 3000.0;
  localparam int OUTPUTS = 8;

  // Ports, every input idle
  logic core_clk = 1'b0;
  logic ring_clk = 1'b0;
  logic core_rst_n = 1'b1;
  logic ring_rst_n = 1'b1;
  logic [127:0] pix_in_data = '0;
  logic pix_in_valid = 1'b0;
  wire pix_in_ready;
  logic [63:0] cflow_in_data = '0;
  logic cflow_in_valid = 1'b0;
  wire cflow_in_ready;
  logic [63:0] homog_in_data = '0;
  logic homog_in_valid = 1'b0;
  wire homog_in_ready;
  wire [63:0] flow_out_data;
  wire flow_out_valid;
  logic flow_out_ready = 1'b0;
  logic [7:0] ring_in_data = '0;
  logic ring_in_valid = 1'b0;
  wire [7:0] ring_out_data;
  wire ring_out_valid;
  logic scan_en = 1'b0;
  logic [15:0] scan_in = '0;
  wire [15:0] scan_out;

  ofe dut (
    .pix_in_data(pix_in_data),
    .pix_in_valid(pix_in_valid),
    .pix_in_ready(pix_in_ready),
    .cflow_in_data(cflow_in_data),
    .cflow_in_valid(cflow_in_valid),
    .cflow_in_ready(cflow_in_ready),
    .homog_in_data(homog_in_data),
    .homog_in_valid(homog_in_valid),
    .homog_in_ready(homog_in_ready),
    .flow_out_data(flow_out_data),
    .flow_out_valid(flow_out_valid),
    .flow_out_ready(flow_out_ready),
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .ring_in_data(ring_in_data),
    .ring_in_valid(ring_in_valid),
    .ring_out_data(ring_out_data),
    .ring_out_valid(ring_out_valid),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Clocks
  initial forever #(CORE_PERIOD / 2.0) core_clk = ~core_clk;

  initial begin
    #RING_PHASE;
    forever begin
      ring_clk = ~ring_clk;
      #(RING_PERIOD / 2.0);
    end
  end

  // Count edges from each reset pin's fall and rise
  int core_since_fall = -1;
  int core_since_rise = -1;
  int ring_since_fall = -1;
  int ring_since_rise = -1;

  always @(posedge core_clk) begin
    if (core_since_fall >= 0) core_since_fall++;
    if (core_since_rise >= 0) core_since_rise++;
  end

  always @(posedge ring_clk) begin
    if (ring_since_fall >= 0) ring_since_fall++;
    if (ring_since_rise >= 0) ring_since_rise++;
  end

  // Output table: name, clock, and whether an unknown value fails the run
  string names [OUTPUTS] = '{"pix_in_ready", "cflow_in_ready", "homog_in_ready", "flow_out_valid",
                             "ring_out_valid", "ring_out_data", "scan_out", "flow_out_data"};
  bit on_ring [OUTPUTS] = '{0, 0, 0, 0, 1, 1, 0, 0};
  bit checked [OUTPUTS] = '{1, 1, 1, 1, 1, 1, 1, 0};
  bit armed [OUTPUTS];
  int samples [OUTPUTS];
  int unknown_samples [OUTPUTS];
  int unknown_changes [OUTPUTS];
  int known_from [OUTPUTS];
  realtime first_unknown [OUTPUTS];

  function automatic logic [63:0] output_value(int index);
    case (index)
      0: return 64'(pix_in_ready);
      1: return 64'(cflow_in_ready);
      2: return 64'(homog_in_ready);
      3: return 64'(flow_out_valid);
      4: return 64'(ring_out_valid);
      5: return 64'(ring_out_data);
      6: return 64'(scan_out);
      default: return flow_out_data;
    endcase
  endfunction

  function automatic bit unknown(int index);
    return $isunknown(output_value(index));
  endfunction

  // Sample each output a quarter period before every edge of its clock. The edge count from the
  // fall is kept for the report, and samples from the release on are judged.
  task automatic sample(int index, int since_fall, int since_rise);
    bit is_unknown;
    if (since_fall < 0) return;
    is_unknown = unknown(index);
    if (is_unknown) known_from[index] = -1;
    else if (known_from[index] < 0) known_from[index] = since_fall;
    if (since_rise < 0) return;
    armed[index] = 1'b1;
    samples[index]++;
    if (is_unknown) begin
      if (unknown_samples[index] == 0 && unknown_changes[index] == 0) first_unknown[index] = $realtime;
      unknown_samples[index]++;
    end
  endtask

  always @(posedge core_clk) begin
    #(CORE_PERIOD * 0.75);
    for (int index = 0; index < OUTPUTS; index++) begin
      if (!on_ring[index]) sample(index, core_since_fall, core_since_rise);
    end
  end

  always @(posedge ring_clk) begin
    #(RING_PERIOD * 0.75);
    for (int index = 0; index < OUTPUTS; index++) begin
      if (on_ring[index]) sample(index, ring_since_fall, ring_since_rise);
    end
  end

  // Catch an unknown value between samples too
  task automatic watch(int index);
    if (armed[index] && unknown(index)) begin
      if (unknown_samples[index] == 0 && unknown_changes[index] == 0) first_unknown[index] = $realtime;
      unknown_changes[index]++;
    end
  endtask

  always @(pix_in_ready) watch(0);
  always @(cflow_in_ready) watch(1);
  always @(homog_in_ready) watch(2);
  always @(flow_out_valid) watch(3);
  always @(ring_out_valid) watch(4);
  always @(ring_out_data) watch(5);
  always @(scan_out) watch(6);
  always @(flow_out_data) watch(7);

  function automatic string pad(string text, int width);
    while (text.len() < width) text = {text, " "};
    return text;
  endfunction

  // Reset both domains at the minimum length, then run idle
  int failures = 0;

  initial begin
    if ($test$plusargs("scan_out_data")) checked[6] = 1'b0;
    for (int index = 0; index < OUTPUTS; index++) known_from[index] = -1;

    $display("fourstate: core_clk %.4f ns, ring_clk %.1f ns, both resets low for %.1f ns from %.2f ns",
             CORE_PERIOD, RING_PERIOD, RESET_NS, RESET_START);
    #RESET_START;
    core_rst_n = 1'b0;
    ring_rst_n = 1'b0;
    core_since_fall = 0;
    ring_since_fall = 0;
    #RESET_NS;
    core_rst_n = 1'b1;
    ring_rst_n = 1'b1;
    core_since_rise = 0;
    ring_since_rise = 0;
    $display("fourstate: resets released at %0d ps, running idle to %.0f ns", longint'($realtime * 1000.0), RUN_NS);

    for (int step = 1; $realtime < RUN_NS; step++) begin
      #100.0;
      if (step % 10 == 0) begin
        $display("fourstate: %.0f ns, %0d core_clk and %0d ring_clk edges after the release", $realtime,
                 core_since_rise, ring_since_rise);
      end
    end

    // Report per output
    $display("fourstate: output           clock     samples  unknown  changes  known from  result");
    for (int index = 0; index < OUTPUTS; index++) begin
      string verdict;
      string known;
      bit bad;
      bad = samples[index] == 0 || unknown_samples[index] != 0 || unknown_changes[index] != 0;
      if (!checked[index]) verdict = bad ? "unknown, data (not judged)" : "known, data (not judged)";
      else verdict = bad ? "FAIL" : "PASS";
      if (checked[index] && bad) failures++;
      known = known_from[index] < 0 ? "never" : $sformatf("edge %0d", known_from[index]);
      $display("fourstate: %s %s %7d  %7d  %7d  %10s  %s", pad(names[index], 16),
               pad(on_ring[index] ? "ring_clk" : "core_clk", 9), samples[index], unknown_samples[index],
               unknown_changes[index], known, verdict);
      if (bad && checked[index] && samples[index] != 0) begin
        $display("fourstate: %s first unknown at %.3f ns", names[index], first_unknown[index]);
      end
      if (checked[index] && !bad && known_from[index] > RESET_ACTS) begin
        $display("fourstate: note: %s is known only from edge %0d after the fall, not from edge %0d", names[index],
                 known_from[index], RESET_ACTS);
      end
    end
    if (failures == 0) $display("fourstate: PASS");
    else $display("fourstate: FAIL, %0d control outputs unknown after reset", failures);
    $finish;
  end

endmodule
