`timescale 1ns / 1ps

module dcoh_scan_shift_tb;

  localparam int CHAINS = 9;
  localparam int CHECKED_BITS = 200;
  localparam realtime PERIOD = 10ns;

  logic clk;
  logic ring_clk;
  logic scan_en;
  logic scan_mode;
  logic [CHAINS-1:0] scan_in;
  logic [CHAINS-1:0] scan_out;

  // functional inputs are X, so that no chain depends on them, and the
  // resets are held off as a tester would
  dcoh dut (
    .clk              (clk),
    .rst_n            (1'b1),
    .ring_clk         (ring_clk),
    .ring_rst_n       (1'b1),
    .host_req_valid   (1'bx),
    .host_req_ready   (),
    .host_req_data    ('x),
    .host_rsp_valid   (),
    .host_rsp_ready   (1'bx),
    .host_rsp_data    (),
    .host_bisnp_valid (),
    .host_bisnp_ready (1'bx),
    .host_bisnp_data  (),
    .host_birsp_valid (1'bx),
    .host_birsp_ready (),
    .host_birsp_data  ('x),
    .dev_req_valid    (1'bx),
    .dev_req_ready    (),
    .dev_req_data     ('x),
    .dev_cpl_valid    (),
    .dev_cpl_ready    (1'bx),
    .dev_cpl_data     (),
    .mem0_req_valid   (),
    .mem0_req_ready   (1'bx),
    .mem0_req_data    (),
    .mem1_req_valid   (),
    .mem1_req_ready   (1'bx),
    .mem1_req_data    (),
    .ring_in          ('x),
    .ring_out         (),
    .scan_en          (scan_en),
    .scan_mode        (scan_mode),
    .scan_in          (scan_in),
    .scan_out         (scan_out)
  );

  int length [CHAINS];
  bit inverted [CHAINS];
  bit pattern [CHAINS][$];
  int matched [CHAINS];
  int mismatched [CHAINS];
  int longest;
  int failures;

  function automatic bit next_bit(ref logic [15:0] state);
    state = {state[14:0], state[15] ^ state[13] ^ state[12] ^ state[10]};
    return state[0];
  endfunction

  initial begin
    logic [15:0] state [CHAINS];

    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("scan_length%0d=%%d", chain), length[chain]) ||
          !$value$plusargs($sformatf("scan_inverted%0d=%%d", chain), inverted[chain]))
        $fatal(1, "SCAN FAIL: no length or inversion given for chain %0d", chain);
      if (length[chain] > longest)
        longest = length[chain];
      state[chain] = 16'h5EED ^ 16'(chain * 16'h2B47);
    end

    clk = 1'b0;
    ring_clk = 1'b0;
    scan_en = 1'b1;
    scan_mode = 1'b1;
    scan_in = '0;

    // both clocks rise together, scan_in changes on the falling edge and
    // scan_out is read just before the next rising edge
    fork
      forever #(PERIOD / 2) clk = ~clk;
      forever #(PERIOD / 2) ring_clk = ~ring_clk;
    join_none

    for (int edge_count = 1; edge_count <= longest + CHECKED_BITS + 1; edge_count++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = next_bit(state[chain]);
        pattern[chain].push_back(scan_in[chain]);
      end

      #(PERIOD / 2 - 0.5ns);
      for (int chain = 0; chain < CHAINS; chain++) begin
        int index;
        logic expected;
        index = edge_count - length[chain] - 1;
        if (index < 0 || index >= CHECKED_BITS)
          continue;
        expected = pattern[chain][index] ^ inverted[chain];
        if (scan_out[chain] === expected) begin
          matched[chain]++;
        end else begin
          if (mismatched[chain] < 3)
            $display("SCAN chain %0d: bit %0d is %b at scan_out after %0d edges, expected %b",
              chain, index, scan_out[chain], edge_count, expected);
          mismatched[chain]++;
        end
      end
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("SCAN chain %0d: length %0d, %s, %0d of %0d bits arrived", chain, length[chain],
        inverted[chain] ? "inverted" : "not inverted", matched[chain], CHECKED_BITS);
      if (matched[chain] != CHECKED_BITS)
        failures++;
    end
    if (failures != 0)
      $fatal(1, "SCAN FAIL: %0d of %0d chains did not shift", failures, CHAINS);
    $display("SCAN PASS: %0d chains, %0d edges", CHAINS, longest + CHECKED_BITS + 1);
    $finish;
  end

endmodule
