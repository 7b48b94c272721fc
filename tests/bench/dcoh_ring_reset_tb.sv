module dcoh_ring_reset_tb;

  localparam real RING_PERIOD_NS = 10.0;
  localparam int SWEEP_MIN = 256;
  localparam int SWEEP_MAX = 300;
  localparam int LAG_RING_CYCLES = 8;
  localparam int LAG_CLK_CYCLES = 8;
  localparam int SYNC_EDGES = 2;
  // nine node stages and the bench's own ring_in register
  localparam int LOOP_EDGES = 10;

  // ring packets
  localparam logic [1:0] RING_WRITE = 2'd1;
  localparam logic [1:0] RING_READ = 2'd2;
  localparam logic [1:0] RING_ANSWER = 2'd3;
  localparam int SPINE = 0;
  localparam int SLICE0 = 1;

  // registers
  localparam int ID = 0;
  localparam int CTRL = 1;
  localparam int STATUS = 2;
  localparam int STRAY = 3;
  localparam int PEAK = 5;
  localparam int READY = 2;

  localparam logic [3:0] RD_SHARED = 4'd1;
  localparam logic [3:0] GRANT_S = 4'd1;
  localparam logic [3:0] BIRSP_I = 4'd1;
  localparam logic [3:0] DEV_RD = 4'd1;
  localparam logic [3:0] RD_DONE = 4'd1;
  localparam int BIRSP_DELAY = 100;

  logic clk;
  logic ring_clk;
  logic rst_n;
  logic ring_rst_n;

  logic        host_req_valid;
  logic        host_req_ready;
  logic [95:0] host_req_data;
  logic        host_rsp_valid;
  logic        host_rsp_ready;
  logic [63:0] host_rsp_data;
  logic        host_bisnp_valid;
  logic        host_bisnp_ready;
  logic [71:0] host_bisnp_data;
  logic        host_birsp_valid;
  logic        host_birsp_ready;
  logic [39:0] host_birsp_data;
  logic        dev_req_valid;
  logic        dev_req_ready;
  logic [95:0] dev_req_data;
  logic        dev_cpl_valid;
  logic        dev_cpl_ready;
  logic [63:0] dev_cpl_data;
  logic        mem0_req_valid;
  logic        mem0_req_ready;
  logic [95:0] mem0_req_data;
  logic        mem1_req_valid;
  logic        mem1_req_ready;
  logic [95:0] mem1_req_data;
  logic [15:0] ring_in;
  logic [15:0] ring_out;
  logic [8:0]  scan_out;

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
    .scan_en          (1'b0),
    .scan_mode        (1'b0),
    .scan_in          (9'd0),
    .scan_out         (scan_out)
  );

  int failures;
  real period_ns;
  real ring_phase_ns;
  string test_name;

  function automatic void miss(input string text);
    failures++;
    $display("BENCH FAIL %s", text);
    $error("%s", text);
  endfunction

  // slice of a line: xor of its 3-bit groups, LA[30] into bit 0
  function automatic logic [2:0] slice_of(input logic [30:0] line);
    logic [2:0] index;
    index = '0;
    for (int group = 0; group < 10; group++)
      index ^= line[3 * group +: 3];
    index[0] ^= line[30];
    return index;
  endfunction

  function automatic logic [30:0] line_in_slice(input logic [24:0] page, input logic [2:0] slice);
    for (int offset = 0; offset < 64; offset++) begin
      if (slice_of({page, 6'(offset)}) == slice)
        return {page, 6'(offset)};
    end
    return {page, 6'd0};
  endfunction

  function automatic string register_name(input logic [15:0] header);
    string unit;
    unit = header[12:9] == 4'd0 ? "spine" : $sformatf("slice %0d", header[12:9] - 4'd1);
    case (int'(header[8:0]))
      ID: return {unit, " ID"};
      CTRL: return {unit, " CTRL"};
      STATUS: return {unit, " STATUS"};
      STRAY: return header[12:9] == 4'd0 ? "spine STRAY" : {unit, " ERRCNT"};
      PEAK: return {unit, " PEAK"};
      default: return $sformatf("%s register %0d", unit, header[8:0]);
    endcase
  endfunction

  // ring stage of a node: spine, slices 0, 1, 2, 3, 7, 6, 5, 4
  function automatic int stage_of(input int node);
    if (node == SPINE)
      return 0;
    return node <= 4 ? node : 13 - node;
  endfunction

  class ring_packet;
    logic [15:0] header;
    logic [15:0] data;
    logic [15:0] value;
    int stage;
    int sent_edge;
    realtime sent_time;
    realtime sample_time;
    bit done;
  endclass

  // data ports
  int clk_edge;
  int reset_edges;
  int release_edge;
  int host_ready_edge;
  int dev_ready_edge;
  realtime ports_ready_time;
  realtime last_ready_time;
  int grants;

  function automatic bit port_active();
    return host_req_ready !== 1'b0 || host_rsp_valid !== 1'b0 || host_bisnp_valid !== 1'b0 || host_birsp_ready !== 1'b0
        || dev_req_ready !== 1'b0 || dev_cpl_valid !== 1'b0 || mem0_req_valid !== 1'b0 || mem1_req_valid !== 1'b0;
  endfunction

  always @(posedge clk) begin
    clk_edge++;
    if (!rst_n) begin
      reset_edges++;
      host_ready_edge = 0;
      dev_ready_edge = 0;
      ports_ready_time = 0;
      if (reset_edges >= 3 && port_active())
        miss($sformatf("a ready or valid of the data ports is not 0 at clk edge %0d of rst_n", reset_edges));
    end else begin
      if (reset_edges > 0)
        release_edge = clk_edge;
      reset_edges = 0;
      if (host_req_ready === 1'b1 && host_ready_edge == 0)
        host_ready_edge = clk_edge;
      if (dev_req_ready === 1'b1 && dev_ready_edge == 0)
        dev_ready_edge = clk_edge;
      if (host_req_ready === 1'b1 && dev_req_ready === 1'b1 && ports_ready_time == 0)
        ports_ready_time = $realtime;
      if (host_req_ready === 1'b1 || dev_req_ready === 1'b1)
        last_ready_time = $realtime;
      if (host_rsp_valid === 1'b1 && host_rsp_ready) begin
        if (host_rsp_data[63:60] != GRANT_S)
          miss($sformatf("host response %016h is not a GrantS", host_rsp_data));
        grants++;
      end
    end
  end

  task automatic host_request(input logic [3:0] opcode, input logic [11:0] tag, input logic [30:0] line);
    @(negedge clk);
    host_req_valid = 1'b1;
    host_req_data = {opcode, tag, line, 49'd0};
    do
      @(posedge clk);
    while (host_req_ready !== 1'b1);
    @(negedge clk);
    host_req_valid = 1'b0;
  endtask

  task automatic host_response(input logic [3:0] opcode, input logic [11:0] tag);
    @(negedge clk);
    host_birsp_valid = 1'b1;
    host_birsp_data = {opcode, tag, 24'd0};
    do
      @(posedge clk);
    while (host_birsp_ready !== 1'b1);
    @(negedge clk);
    host_birsp_valid = 1'b0;
  endtask

  task automatic device_request(input logic [3:0] opcode, input logic [11:0] tag, input logic [30:0] line);
    @(negedge clk);
    dev_req_valid = 1'b1;
    dev_req_data = {opcode, tag, line, 49'd0};
    do
      @(posedge clk);
    while (dev_req_ready !== 1'b1);
    @(negedge clk);
    dev_req_valid = 1'b0;
  endtask

  // device completions and BISnps
  int completions;
  logic [71:0] snoops [$];

  always @(posedge clk) begin
    if (rst_n) begin
      if (dev_cpl_valid === 1'b1 && dev_cpl_ready) begin
        if (dev_cpl_data[63:60] != RD_DONE)
          miss($sformatf("device completion %016h is not a RdDone", dev_cpl_data));
        completions++;
      end
      if (host_bisnp_valid === 1'b1 && host_bisnp_ready)
        snoops.push_back(host_bisnp_data);
    end
  end

  task automatic wait_ports(input string what);
    repeat (SWEEP_MAX + 100) begin
      @(posedge clk);
      if (ports_ready_time > 0)
        break;
    end
    if (ports_ready_time == 0) begin
      miss($sformatf("%s: the request ports were not ready %0d clk cycles after the release", what, SWEEP_MAX + 100));
      return;
    end
    if (host_ready_edge - release_edge < SWEEP_MIN || host_ready_edge - release_edge > SWEEP_MAX)
      miss($sformatf("%s: host_req_ready rose %0d clk cycles after the release", what, host_ready_edge - release_edge));
    if (dev_ready_edge - release_edge < SWEEP_MIN || dev_ready_edge - release_edge > SWEEP_MAX)
      miss($sformatf("%s: dev_req_ready rose %0d clk cycles after the release", what, dev_ready_edge - release_edge));
    $display("%s: request ports ready %0d and %0d clk cycles after the release", what,
      host_ready_edge - release_edge, dev_ready_edge - release_edge);
  endtask

  // register ring
  int ring_edge;
  int ring_release_edge;
  bit ring_rst_seen;
  realtime edge_time [int];
  ring_packet to_send [$];
  ring_packet in_flight [$];
  ring_packet current;
  bit data_next;
  bit in_packet;
  logic [15:0] seen_header;
  int seen_edge;

  function automatic ring_packet ring_send(input logic [1:0] operation, input int node, input int address, input logic [15:0] data);
    ring_packet packet;
    packet = new;
    packet.header = {1'b1, operation, 4'(node), 9'(address)};
    packet.data = data;
    packet.stage = stage_of(node);
    to_send.push_back(packet);
    return packet;
  endfunction

  function automatic logic [15:0] next_flit();
    if (data_next) begin
      data_next = 1'b0;
      return current.data;
    end
    if (to_send.size() > 0) begin
      current = to_send.pop_front();
      current.sent_edge = ring_edge;
      current.sent_time = $realtime;
      in_flight.push_back(current);
      data_next = 1'b1;
      return current.header;
    end
    return '0;
  endfunction

  function automatic void observe();
    ring_packet packet;
    logic [15:0] expected;
    if (!in_packet) begin
      if (ring_out[15] === 1'b1) begin
        in_packet = 1'b1;
        seen_header = ring_out;
        seen_edge = ring_edge;
      end
      return;
    end
    in_packet = 1'b0;
    if (in_flight.size() == 0) begin
      miss($sformatf("ring_out packet %04h %04h that was not sent", seen_header, ring_out));
      return;
    end
    packet = in_flight.pop_front();
    expected = packet.header;
    if (packet.header[14:13] == RING_READ)
      expected[14:13] = RING_ANSWER;
    if (seen_header !== expected)
      miss($sformatf("ring packet %04h came back with header %04h", packet.header, seen_header));
    if (seen_edge - packet.sent_edge != LOOP_EDGES)
      miss($sformatf("ring packet %04h came back %0d ring_clk cycles after it entered", packet.header, seen_edge - packet.sent_edge - 1));
    if (packet.header[14:13] == RING_WRITE && ring_out !== packet.data)
      miss($sformatf("ring write %04h data %04h came back as %04h", packet.header, packet.data, ring_out));
    packet.value = ring_out;
    packet.sample_time = edge_time[packet.sent_edge + 2 + packet.stage];
    packet.done = 1'b1;
  endfunction

  // the bench drives ring_in from the second edge after ring_rst_n ends, as the ring's own
  // reset is released after two edges
  always @(posedge ring_clk) begin
    ring_edge++;
    edge_time[ring_edge] = $realtime;
    if (ring_rst_n && !ring_rst_seen)
      ring_release_edge = ring_edge;
    ring_rst_seen = ring_rst_n;
    if (!ring_rst_n) begin
      if (ring_edge > 1 && ring_out !== '0)
        miss($sformatf("ring_out is %04h while ring_rst_n is asserted", ring_out));
      if (in_flight.size() > 0 || data_next)
        miss("a ring packet was in flight at ring_rst_n");
      in_flight.delete();
      data_next = 1'b0;
      in_packet = 1'b0;
    end else begin
      observe();
    end
    if (ring_rst_n && ring_edge > ring_release_edge)
      ring_in <= next_flit();
    else
      ring_in <= '0;
  end

  task automatic wait_packet(input ring_packet packet);
    repeat (LOOP_EDGES + 2 * to_send.size() + 4) begin
      if (packet.done)
        break;
      @(posedge ring_clk);
    end
    if (!packet.done)
      miss($sformatf("the ring packet for %s never came back", register_name(packet.header)));
  endtask

  task automatic ring_read(input int node, input int address, output logic [15:0] value);
    ring_packet packet;
    packet = ring_send(RING_READ, node, address, '0);
    wait_packet(packet);
    value = packet.value;
  endtask

  task automatic expect_register(input int node, input int address, input logic [15:0] expected, input logic [15:0] mask, input string what);
    logic [15:0] value;
    ring_read(node, address, value);
    if ((value & mask) !== (expected & mask))
      miss($sformatf("%s: %s reads %04h, expected %04h under mask %04h", what, register_name({3'b101, 4'(node), 9'(address)}), value, expected, mask));
  endtask

  task automatic wait_ring_cycles(input int count);
    repeat (count) @(posedge ring_clk);
  endtask

  // resets change 0.3 ns after a clk edge early in a ring_clk cycle, clear of both clocks' edges
  task automatic reset_point();
    @(posedge ring_clk);
    @(posedge clk);
    #0.3ns;
  endtask

  // both resets are asserted from time 0
  task automatic power_on();
    #100ns;
    reset_point();
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    wait_ports("power-on");
    wait_ring_cycles(LAG_RING_CYCLES);
    expect_register(SPINE, STATUS, 16'h0005, 16'h0005, "spine STATUS after power-on");
  endtask

  task automatic test_clk_reset();
    logic [15:0] value;
    logic [30:0] lines [4];
    ring_packet during [$];
    ring_packet release_read;
    ring_packet answers [$];
    realtime fall_time;
    realtime release_time;
    realtime limit;
    int early;
    int late;

    power_on();

    // tracker occupancy in slice 0 and one stray BIRsp
    foreach (lines[index])
      lines[index] = line_in_slice(25'h0123400 + 25'(index), 3'd0);
    fork
      foreach (lines[index])
        host_request(RD_SHARED, 12'(index + 1), lines[index]);
      host_response(BIRSP_I, 12'h000);
    join
    repeat (400) begin
      @(posedge clk);
      if (grants == 4)
        break;
    end
    if (grants != 4)
      miss($sformatf("%0d grants for four reads of slice 0", grants));
    wait_ring_cycles(LAG_RING_CYCLES + 2);
    ring_read(SLICE0, PEAK, value);
    if (value == 0)
      miss("PEAK of slice 0 is 0 after four reads");
    $display("before rst_n: PEAK of slice 0 %0d", value);
    ring_read(SPINE, STRAY, value);
    if (value != 1)
      miss($sformatf("STRAY is %0d after one BIRsp with a tag that was not owed", value));

    // rst_n alone
    reset_point();
    rst_n = 1'b0;
    fall_time = $realtime;

    // 40 ring_clk cycles after the fall, well past the 8 from which reset values are read
    #400ns;
    during.push_back(ring_send(RING_READ, SPINE, STATUS, '0));
    during.push_back(ring_send(RING_READ, SLICE0, STATUS, '0));
    during.push_back(ring_send(RING_READ, SPINE, STRAY, '0));
    during.push_back(ring_send(RING_READ, SLICE0, PEAK, '0));
    foreach (during[index])
      wait_packet(during[index]);
    foreach (during[index])
      if (during[index].value !== 16'h0000)
        miss($sformatf("%s read %0d ns into rst_n gives %04h, not the reset value 0", register_name(during[index].header),
          int'((during[index].sample_time - fall_time) / 1ns), during[index].value));

    #(fall_time + 2us - $realtime);
    expect_register(SPINE, STATUS, 16'h0000, 16'hFFFF, "spine STATUS 2 us into rst_n");

    // a read whose header reaches the spine at the first ring_clk edge after the release
    @(posedge ring_clk);
    #1ns;
    release_read = ring_send(RING_READ, SPINE, STATUS, '0);
    reset_point();
    rst_n = 1'b1;
    release_time = $realtime;
    $display("rst_n held for %0.1f ns", (release_time - fall_time) / 1ns);
    answers.push_back(release_read);

    // spine and slice 0 STATUS back to back until well after the ports are ready
    while (!(ports_ready_time > 0 && $realtime > ports_ready_time + 2 * LAG_RING_CYCLES * RING_PERIOD_NS * 1ns)
           && $realtime < release_time + 1us) begin
      if (to_send.size() < 2) begin
        answers.push_back(ring_send(RING_READ, SLICE0, STATUS, '0));
        answers.push_back(ring_send(RING_READ, SPINE, STATUS, '0));
      end
      @(posedge ring_clk);
    end
    foreach (answers[index])
      wait_packet(answers[index]);
    wait_ports("rst_n alone");

    if (!(release_read.sent_time < release_time && release_time < release_read.sent_time + RING_PERIOD_NS * 1ns))
      miss("the read sent at the release did not reach the spine at the first ring_clk edge after it");
    if (release_read.value[READY] !== 1'b0)
      miss($sformatf("spine STATUS read at the release of rst_n gives %04h", release_read.value));

    // STATUS.ready and sweep done read 0 until the ports are ready. A clk value reaches
    // the ring registers within 8 ring_clk cycles, so a read taken in that window after
    // the ports became ready may give either value.
    limit = ports_ready_time + LAG_RING_CYCLES * RING_PERIOD_NS * 1ns;
    early = 0;
    late = 0;
    foreach (answers[index]) begin
      ring_packet packet;
      packet = answers[index];
      if (ports_ready_time == 0 || packet.sample_time < ports_ready_time) begin
        early++;
        if (packet.value[READY] !== 1'b0)
          miss($sformatf("%s read %0d ns after the release of rst_n gives %04h before the request ports are ready", register_name(packet.header),
            int'((packet.sample_time - release_time) / 1ns), packet.value));
      end else if (packet.sample_time >= limit) begin
        late++;
        if (packet.value[READY] !== 1'b1)
          miss($sformatf("%s read %0d ns after the request ports became ready gives %04h", register_name(packet.header),
            int'((packet.sample_time - ports_ready_time) / 1ns), packet.value));
      end
    end
    if (late == 0)
      miss("no STATUS read was taken 8 ring_clk cycles after the request ports became ready");
    $display("after rst_n: %0d STATUS answers before the ports were ready, %0d after the lag", early, late);

    expect_register(SPINE, STRAY, 16'h0000, 16'hFFFF, "STRAY after rst_n");
    expect_register(SLICE0, PEAK, 16'h0000, 16'hFFFF, "PEAK of slice 0 after rst_n");
  endtask

  task automatic test_ring_reset();
    ring_packet write;
    ring_packet first;
    realtime written_time;
    realtime fall_time;
    int edges;
    int ready_edge;
    int not_ready;

    power_on();

    // CTRL.quiesce reaches clk within 8 clk cycles of the edge at which the next node takes
    // the data flit, and the ports add their own register
    write = ring_send(RING_WRITE, SPINE, CTRL, 16'h0001);
    wait_packet(write);
    written_time = edge_time[write.sent_edge + 3];
    if (last_ready_time > written_time + (LAG_CLK_CYCLES + 1) * period_ns * 1ns || host_req_ready !== 1'b0 || dev_req_ready !== 1'b0)
      miss($sformatf("the request ports were ready %0.1f ns after CTRL.quiesce was written", (last_ready_time - written_time) / 1ns));
    $display("CTRL.quiesce: last ready edge %0.1f ns after the spine passed the data flit on", (last_ready_time - written_time) / 1ns);

    // ring_rst_n alone at its minimum length, and a read in the first cycle after it
    reset_point();
    ring_rst_n = 1'b0;
    fall_time = $realtime;
    first = ring_send(RING_READ, SPINE, ID, '0);

    // The default CTRL reaches clk 8 clk cycles after the fall and the ports add their own
    // register, so they are ready from the ninth edge on, through the release and beyond
    // the 8 ring_clk cycles that follow its synchronizer.
    fork
      begin
        #40ns;
        ring_rst_n = 1'b1;
      end
      begin
        edges = 0;
        ready_edge = 0;
        not_ready = 0;
        while ($realtime < fall_time + 40ns + (SYNC_EDGES + LAG_RING_CYCLES) * RING_PERIOD_NS * 1ns) begin
          @(posedge clk);
          edges++;
          if (host_req_ready === 1'b1 && dev_req_ready === 1'b1) begin
            if (ready_edge == 0)
              ready_edge = edges;
          end else if (edges > LAG_CLK_CYCLES + 1) begin
            not_ready++;
          end
        end
      end
    join
    if (not_ready > 0)
      miss($sformatf("the request ports were not ready at %0d clk edges from the ninth after ring_rst_n fell", not_ready));
    $display("ring_rst_n alone: request ports ready again at clk edge %0d after the fall", ready_edge);
    wait_packet(first);
    if (first.value !== 16'hDC00 || first.sent_edge != ring_release_edge + 1)
      miss($sformatf("the spine ID read sent %0d ring_clk edges after ring_rst_n ended gives %04h", first.sent_edge - ring_release_edge + 1,
        first.value));

    while (ring_edge < ring_release_edge + SYNC_EDGES + LAG_RING_CYCLES)
      @(posedge ring_clk);
    expect_register(SPINE, STATUS, 16'h0005, 16'h0007, "spine STATUS after ring_rst_n");
    expect_register(SPINE, CTRL, 16'h0000, 16'hFFFF, "CTRL after ring_rst_n");
  endtask

  // A read can take a node's value only every second ring_clk cycle, so slice 0 STATUS is
  // read back to back through two releases of rst_n, one ring_clk cycle apart in phase, and
  // every cycle after each release is sampled once.
  task automatic test_release_parity();
    ring_packet answers [$];
    realtime release_time;

    power_on();
    expect_register(SLICE0, STATUS, 16'h0005, 16'h0005, "slice 0 STATUS after power-on");

    for (int shift = 0; shift < 2; shift++) begin
      answers.delete();
      reset_point();
      rst_n = 1'b0;
      #400ns;

      // the read stream starts 20 or 21 ring_clk cycles ahead of the release
      repeat (19 + shift) begin
        if (to_send.size() < 2)
          answers.push_back(ring_send(RING_READ, SLICE0, STATUS, '0));
        @(posedge ring_clk);
      end
      reset_point();
      rst_n = 1'b1;
      release_time = $realtime;

      while (ports_ready_time == 0 && $realtime < release_time + 1us) begin
        if (to_send.size() < 2)
          answers.push_back(ring_send(RING_READ, SLICE0, STATUS, '0));
        @(posedge ring_clk);
      end
      foreach (answers[index])
        wait_packet(answers[index]);
      wait_ports($sformatf("release %0d", shift));

      foreach (answers[index])
        if (answers[index].sample_time < ports_ready_time && answers[index].value[READY] !== 1'b0)
          miss($sformatf("slice 0 STATUS read %0d ns after release %0d of rst_n gives %04h before the request ports are ready",
            int'((answers[index].sample_time - release_time) / 1ns), shift, answers[index].value));
      $display("release %0d: %0d reads of slice 0 STATUS before the ports were ready", shift, answers.size());
      wait_ring_cycles(2 * LAG_RING_CYCLES);
    end
  endtask

  // Writes to PEAK are counted on the ring side, and a reset of ring_clk alone returns that
  // count to 0, so the rounds write PEAK 0 to 4 times. Each round takes a slice of its own,
  // whose PEAK has seen no earlier traffic.
  task automatic peak_round(input int writes, input int count, input int slice, input realtime length, input logic [24:0] page);
    int node;
    string round;
    logic [30:0] line;
    logic [71:0] snoop;
    ring_packet write;
    logic [15:0] value;
    logic [15:0] peak;
    int first_grant;
    int first_completion;
    int cycles;
    int snoop_count;

    node = SLICE0 + slice;
    round = $sformatf("w=%0d K=%0d slice %0d", writes, count, slice);
    line = line_in_slice(page, 3'(slice));

    // clears on an empty tracker
    for (int index = 0; index < writes; index++)
      write = ring_send(RING_WRITE, node, PEAK, 16'(index));
    if (writes > 0)
      wait_packet(write);
    wait_ring_cycles(LAG_RING_CYCLES);
    ring_read(node, PEAK, value);
    if (value !== 16'h0000)
      miss($sformatf("%s: PEAK reads %0d after the writes, expected 0", round, value));

    // one host read of the line, then K device reads of it behind a held BIRsp
    first_grant = grants;
    first_completion = completions;
    snoops.delete();
    host_request(RD_SHARED, 12'h100 + 12'(slice), line);
    repeat (400) begin
      @(posedge clk);
      if (grants > first_grant)
        break;
    end
    if (grants != first_grant + 1)
      miss($sformatf("%s: %0d grants for the host read of line %08h", round, grants - first_grant, line));

    snoop_count = 0;
    fork
      for (int index = 0; index < count; index++)
        device_request(DEV_RD, 12'h200 + 12'(16 * slice + index), line);
      begin
        cycles = 0;
        while (completions < first_completion + count && cycles < 2000) begin
          if (snoops.size() > 0) begin
            snoop = snoops.pop_front();
            snoop_count++;
            repeat (BIRSP_DELAY) @(posedge clk);
            cycles += BIRSP_DELAY;
            host_response(BIRSP_I, snoop[67:56]);
          end else begin
            @(posedge clk);
            cycles++;
          end
        end
      end
    join
    if (completions != first_completion + count)
      miss($sformatf("%s: %0d completions for the device reads", round, completions - first_completion));
    if (snoop_count == 0)
      miss($sformatf("%s: no BISnp for the device reads of a line that the host holds", round));

    // drained
    wait_ring_cycles(LAG_RING_CYCLES);
    expect_register(node, STATUS, 16'h0001, 16'h0001, $sformatf("%s after the device reads", round));
    ring_read(node, PEAK, peak);
    if (peak !== 16'(count))
      miss($sformatf("%s: PEAK reads %0d after the device reads", round, peak));

    // ring_rst_n alone
    reset_point();
    ring_rst_n = 1'b0;
    #(length);
    ring_rst_n = 1'b1;
    wait_ring_cycles(20);
    ring_read(node, PEAK, value);
    if (value !== 16'(count))
      miss($sformatf("%s: PEAK reads %0d after ring_rst_n alone for %0.1f ns, expected K", round, value, length / 1ns));
    $display("%s: %0d BISnps, PEAK %0d before and %0d after ring_rst_n alone for %0.1f ns", round, snoop_count, peak, value,
      length / 1ns);

    // a write after the release still clears
    write = ring_send(RING_WRITE, node, PEAK, '0);
    wait_packet(write);
    wait_ring_cycles(LAG_RING_CYCLES);
    ring_read(node, PEAK, value);
    if (value !== 16'h0000)
      miss($sformatf("%s: PEAK reads %0d after a write that follows ring_rst_n, expected 0", round, value));
  endtask

  task automatic test_peak_ring_reset();
    power_on();

    // writes, device reads, slice, ring_rst_n length, page
    peak_round(0, 3, 2, 40ns, 25'h0150000);
    peak_round(1, 12, 5, 100ns, 25'h0150013);
    peak_round(2, 5, 0, 55ns, 25'h0150026);
    peak_round(3, 9, 7, 83ns, 25'h0150039);
    peak_round(4, 7, 3, 67ns, 25'h015004C);
  endtask

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.176;
    if (!$value$plusargs("ring_phase_ns=%f", ring_phase_ns))
      ring_phase_ns = 3.217;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "clk_reset";
    clk = 1'b0;
    ring_clk = 1'b0;
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    ring_in = '0;
    host_req_valid = 1'b0;
    host_req_data = '0;
    host_rsp_ready = 1'b1;
    host_bisnp_ready = 1'b1;
    host_birsp_valid = 1'b0;
    host_birsp_data = '0;
    dev_req_valid = 1'b0;
    dev_req_data = '0;
    dev_cpl_ready = 1'b1;
    mem0_req_ready = 1'b1;
    mem1_req_ready = 1'b1;
    $display("test %s, clk %0.3f ns, ring_clk phase %0.3f ns", test_name, period_ns, ring_phase_ns);
    fork
      forever #(period_ns * 0.5ns) clk = !clk;
      begin
        #(ring_phase_ns * 1ns);
        forever #(RING_PERIOD_NS * 0.5ns) ring_clk = !ring_clk;
      end
    join_none

    case (test_name)
      "clk_reset": test_clk_reset();
      "ring_reset": test_ring_reset();
      "release_parity": test_release_parity();
      "peak_ring_reset": test_peak_ring_reset();
      default: miss($sformatf("unknown test %s", test_name));
    endcase

    if (failures == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d checks failed", failures);
    $finish;
  end

  initial begin
    #20us;
    miss("watchdog: the test did not finish in 20 us");
    $finish;
  end

endmodule
