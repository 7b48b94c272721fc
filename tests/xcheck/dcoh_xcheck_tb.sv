`timescale 1ns / 1ps

module dcoh_xcheck_tb;

  import dcoh_pkg::*;

  localparam realtime CLK_PERIOD = 1.176ns;
  localparam realtime RESET_LENGTH = 40ns;
  localparam int RUN_CYCLES = 900;

  logic clk;
  logic ring_clk;
  logic rst_n;
  logic ring_rst_n;

  logic host_req_valid;
  logic host_req_ready;
  logic [REQ_W-1:0] host_req_data;
  logic host_rsp_valid;
  logic host_rsp_ready;
  logic [RSP_W-1:0] host_rsp_data;
  logic host_bisnp_valid;
  logic host_bisnp_ready;
  logic [BISNP_W-1:0] host_bisnp_data;
  logic host_birsp_valid;
  logic host_birsp_ready;
  logic [BIRSP_W-1:0] host_birsp_data;
  logic dev_req_valid;
  logic dev_req_ready;
  logic [REQ_W-1:0] dev_req_data;
  logic dev_cpl_valid;
  logic dev_cpl_ready;
  logic [RSP_W-1:0] dev_cpl_data;
  logic mem0_req_valid;
  logic mem0_req_ready;
  logic [ORD_W-1:0] mem0_req_data;
  logic mem1_req_valid;
  logic mem1_req_ready;
  logic [ORD_W-1:0] mem1_req_data;
  logic [RING_W-1:0] ring_in;
  logic [RING_W-1:0] ring_out;
  logic scan_en;
  logic scan_mode;
  logic [SCAN_CHAINS-1:0] scan_in;
  logic [SCAN_CHAINS-1:0] scan_out;

  dcoh dut (
    .clk              (clk),
    .rst_n            (rst_n),
    .ring_clk         (ring_clk),
    .ring_rst_n       (ring_rst_n),
    .host_req_valid   (host_req_valid),
    .host_req_ready   (host_req_ready),
    .host_req_data    (host_req_data),
    .host_rsp_valid   (host_rsp_valid),
    .host_rsp_ready   (host_rsp_ready),
    .host_rsp_data    (host_rsp_data),
    .host_bisnp_valid (host_bisnp_valid),
    .host_bisnp_ready (host_bisnp_ready),
    .host_bisnp_data  (host_bisnp_data),
    .host_birsp_valid (host_birsp_valid),
    .host_birsp_ready (host_birsp_ready),
    .host_birsp_data  (host_birsp_data),
    .dev_req_valid    (dev_req_valid),
    .dev_req_ready    (dev_req_ready),
    .dev_req_data     (dev_req_data),
    .dev_cpl_valid    (dev_cpl_valid),
    .dev_cpl_ready    (dev_cpl_ready),
    .dev_cpl_data     (dev_cpl_data),
    .mem0_req_valid   (mem0_req_valid),
    .mem0_req_ready   (mem0_req_ready),
    .mem0_req_data    (mem0_req_data),
    .mem1_req_valid   (mem1_req_valid),
    .mem1_req_ready   (mem1_req_ready),
    .mem1_req_data    (mem1_req_data),
    .ring_in          (ring_in),
    .ring_out         (ring_out),
    .scan_en          (scan_en),
    .scan_mode        (scan_mode),
    .scan_in          (scan_in),
    .scan_out         (scan_out)
  );

  // control outputs, one bit each
  localparam int CONTROLS = 8 + RING_W;

  logic [CONTROLS-1:0] controls;
  string control_names [CONTROLS];

  assign controls = {ring_out, host_req_ready, host_rsp_valid, host_bisnp_valid, host_birsp_ready,
                     dev_req_ready, dev_cpl_valid, mem0_req_valid, mem1_req_valid};

  initial begin
    control_names[7] = "host_req_ready";
    control_names[6] = "host_rsp_valid";
    control_names[5] = "host_bisnp_valid";
    control_names[4] = "host_birsp_ready";
    control_names[3] = "dev_req_ready";
    control_names[2] = "dev_cpl_valid";
    control_names[1] = "mem0_req_valid";
    control_names[0] = "mem1_req_valid";
    for (int bit_index = 0; bit_index < RING_W; bit_index++)
      control_names[8 + bit_index] = $sformatf("ring_out[%0d]", bit_index);
  end

  int unknowns;
  int samples;
  int unknown_samples [CONTROLS];
  realtime first_unknown [CONTROLS];
  bit checking;

  task automatic sample();
    samples++;
    for (int index = 0; index < CONTROLS; index++) begin
      if ($isunknown(controls[index])) begin
        if (unknown_samples[index] == 0)
          first_unknown[index] = $realtime;
        unknown_samples[index]++;
        unknowns++;
      end
    end
  endtask

  // samples fall between edges, and the ring_clk phase is in odd
  // picoseconds, so that no sample lands on an edge of the other clock
  always @(negedge clk)
    if (checking)
      sample();

  always @(negedge ring_clk)
    if (checking)
      sample();

  // requests
  function automatic logic [REQ_W-1:0] request(logic [3:0] opcode, logic [11:0] tag, logic [LA_W-1:0] line);
    logic [REQ_W-1:0] data;
    data = '0;
    data[REQ_OP_LSB +: 4] = opcode;
    data[REQ_TAG_LSB +: 12] = tag;
    data[REQ_LA_LSB +: LA_W] = line;
    return data;
  endfunction

  int host_accepted;
  int dev_accepted;
  int host_responses;
  int dev_completions;
  int ordered;
  int first_ready_cycle;
  int cycle;
  bit released;
  realtime release_time;

  always @(posedge clk) begin
    if (released) begin
      cycle++;
      if (host_req_valid === 1'b1 && host_req_ready === 1'b1)
        host_accepted++;
      if (dev_req_valid === 1'b1 && dev_req_ready === 1'b1)
        dev_accepted++;
      if (host_rsp_valid === 1'b1 && host_rsp_ready === 1'b1)
        host_responses++;
      if (dev_cpl_valid === 1'b1 && dev_cpl_ready === 1'b1)
        dev_completions++;
      if (mem0_req_valid === 1'b1 && mem0_req_ready === 1'b1)
        ordered++;
      if (mem1_req_valid === 1'b1 && mem1_req_ready === 1'b1)
        ordered++;
      if (first_ready_cycle < 0 && host_req_ready === 1'b1)
        first_ready_cycle = cycle;
    end
  end

  // every input is X at time 0, and data inputs stay X while their valid
  // is 0, so that no control output can depend on idle data
  initial begin
    clk = 1'b0;
    ring_clk = 1'b0;
    rst_n = 1'bx;
    ring_rst_n = 1'bx;
    host_req_valid = 1'bx;
    host_req_data = 'x;
    host_rsp_ready = 1'bx;
    host_bisnp_ready = 1'bx;
    host_birsp_valid = 1'bx;
    host_birsp_data = 'x;
    dev_req_valid = 1'bx;
    dev_req_data = 'x;
    dev_cpl_ready = 1'bx;
    mem0_req_ready = 1'bx;
    mem1_req_ready = 1'bx;
    ring_in = 'x;
    scan_en = 1'bx;
    scan_mode = 1'bx;
    scan_in = 'x;
    first_ready_cycle = -1;

    fork
      forever #(CLK_PERIOD / 2) clk = ~clk;
      begin
        #3.301ns;
        forever #5ns ring_clk = ~ring_clk;
      end
    join_none

    // both resets together, at their minimum length
    #2ns;
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    scan_en = 1'b0;
    scan_mode = 1'b0;
    host_req_valid = 1'b0;
    dev_req_valid = 1'b0;
    host_birsp_valid = 1'b0;
    host_rsp_ready = 1'b1;
    host_bisnp_ready = 1'b1;
    dev_cpl_ready = 1'b1;
    mem0_req_ready = 1'b1;
    mem1_req_ready = 1'b1;
    ring_in = '0;
    #1ns;
    checking = 1'b1;
    #(RESET_LENGTH - 1ns);
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    released = 1'b1;
    release_time = $realtime;

    // a host and a device request wait from the first cycle after release,
    // so each transfers at the first edge at which its port is ready
    @(negedge clk);
    host_req_data = request(HOP_RD_SHARED, 12'h011, 31'h0012_3450);
    host_req_valid = 1'b1;
    dev_req_data = request(DOP_RD, 12'h022, 31'h0456_7891);
    dev_req_valid = 1'b1;

    // a read of the spine STATUS register over the ring
    @(negedge ring_clk);
    ring_in = {1'b1, RING_OP_READ, 4'd0, 9'd2};
    @(negedge ring_clk);
    ring_in = '0;

    while (cycle < RUN_CYCLES) begin
      @(negedge clk);
      if (host_req_valid && host_accepted > 0) begin
        host_req_valid = 1'b0;
        host_req_data = 'x;
      end
      if (dev_req_valid && dev_accepted > 0) begin
        dev_req_valid = 1'b0;
        dev_req_data = 'x;
      end
    end

    $display("XCHECK %0d samples of %0d control outputs over %0d cycles after release, %0d unknown",
      samples, CONTROLS, cycle, unknowns);
    $display("XCHECK host_req_ready first 1 in cycle %0d; accepted %0d host and %0d device requests; %0d responses, %0d completions, %0d ordered requests",
      first_ready_cycle, host_accepted, dev_accepted, host_responses, dev_completions, ordered);
    for (int index = CONTROLS - 1; index >= 0; index--)
      if (unknown_samples[index] != 0)
        $display("XCHECK %s unknown in %0d samples, first at %0.3f ns (reset released at %0.3f ns)",
          control_names[index], unknown_samples[index], first_unknown[index], release_time);
    if (unknowns != 0)
      $fatal(1, "XCHECK FAIL: %0d unknown control output samples", unknowns);
    if (host_accepted != 1 || dev_accepted != 1 || host_responses != 1 || dev_completions != 1 || ordered != 2)
      $fatal(1, "XCHECK FAIL: the first requests did not complete");
    $display("XCHECK PASS");
    $finish;
  end

endmodule
