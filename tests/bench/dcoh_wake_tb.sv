module dcoh_wake_tb;

  import dcoh_pkg::*;

  localparam logic [SLICE_W-1:0] SLICE = 3'd5;
  localparam int FIRST_OFFSET = -6;
  localparam int LAST_OFFSET = 14;
  localparam int GRANT_LIMIT = 40;

  logic clk;
  logic ring_clk;
  logic rst_n;
  logic ring_rst_n;
  real period_ns;
  int cycle;

  logic                   hreq_valid;
  logic [LANE_W-1:0]      hreq_data;
  logic                   hreq_credit;
  logic                   dreq_credit;
  logic                   flip_cmd_valid;
  logic [FLIP_CMD_W-1:0]  flip_cmd_data;
  logic                   ord_valid;
  logic [ORD_W-1:0]       ord_data;
  logic                   rsp_valid;
  logic [SRSP_W-1:0]      rsp_data;
  logic                   bisnp_valid;
  logic [BISNP_W-1:0]     bisnp_data;
  logic                   flip_req_valid;
  logic [FLIP_REQ_W-1:0]  flip_req_data;
  logic                   flip_done_valid;
  logic [FLIP_ID_W-1:0]   flip_done_data;
  logic                   fatal;
  logic [RING_W-1:0]      ring_out;
  logic [SCAN_CHAINS-1:0] scan_out;

  dcoh_slice dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .ring_clk        (ring_clk),
    .ring_rst_n      (ring_rst_n),
    .slice_id        (SLICE),
    .hreq_valid      (hreq_valid),
    .hreq_data       (hreq_data),
    .hreq_credit     (hreq_credit),
    .dreq_valid      (1'b0),
    .dreq_data       ('0),
    .dreq_credit     (dreq_credit),
    .flip_cmd_valid  (flip_cmd_valid),
    .flip_cmd_data   (flip_cmd_data),
    .birsp_valid     (1'b0),
    .birsp_data      ('0),
    .ord_valid       (ord_valid),
    .ord_ready       (1'b1),
    .ord_data        (ord_data),
    .rsp_valid       (rsp_valid),
    .rsp_ready       (1'b1),
    .rsp_data        (rsp_data),
    .bisnp_valid     (bisnp_valid),
    .bisnp_ready     (1'b1),
    .bisnp_data      (bisnp_data),
    .flip_req_valid  (flip_req_valid),
    .flip_req_ready  (1'b1),
    .flip_req_data   (flip_req_data),
    .flip_done_valid (flip_done_valid),
    .flip_done_data  (flip_done_data),
    .fatal           (fatal),
    .ring_in         ('0),
    .ring_out        (ring_out),
    .scan_en         (1'b0),
    .scan_mode       (1'b0),
    .scan_in         ('0),
    .scan_out        (scan_out)
  );

  // clocks
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.0;
    clk = 1'b0;
    forever #(period_ns / 2.0) clk = !clk;
  end

  initial begin
    ring_clk = 1'b0;
    forever #5.0 ring_clk = !ring_clk;
  end

  // port monitors
  int credits;
  int grant_cycle [int];
  int done_count [int];
  int requested [int];
  logic [PAGE_W-1:0] request_order [$];

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (hreq_credit)
      credits <= credits + 1;
    if (rsp_valid) begin
      if (rsp_data[RSP_OP_LSB +: 4] != ROP_GRANT_S)
        stop($sformatf("response %h in cycle %0d is not a GrantS", rsp_data, cycle));
      grant_cycle[int'(rsp_data[RSP_TAG_LSB +: REQTAG_W])] = cycle;
    end
    if (flip_done_valid)
      done_count[int'(flip_done_data)] = done_count.exists(int'(flip_done_data)) ? done_count[int'(flip_done_data)] + 1 : 1;
    if (flip_req_valid) begin
      if (requested.exists(int'(flip_req_data[PAGE_W-1:0])))
        stop($sformatf("page %h asked for a second flip in cycle %0d", flip_req_data[PAGE_W-1:0], cycle));
      requested[int'(flip_req_data[PAGE_W-1:0])] = cycle;
      request_order.push_back(flip_req_data[PAGE_W-1:0]);
    end
    if (fatal)
      stop($sformatf("the slice reports a fatal error in cycle %0d", cycle));
  end

  // the simulation ends at the end of the time step, so the failing process stops here
  task automatic stop(input string message);
    $display("BENCH FAIL: %s", message);
    $finish;
    forever @(posedge clk);
  endtask

  // a line of the page that this slice holds
  function automatic logic [LA_W-1:0] line_of(input logic [PAGE_W-1:0] page);
    for (int offset = 0; offset < 64; offset++) begin
      if (slice_of({page, 6'(offset)}) == SLICE)
        return {page, 6'(offset)};
    end
    return {page, 6'd0};
  endfunction

  task automatic wait_cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic send_read(input logic [LA_W-1:0] la, input int tag, output int sent);
    wait (credits > 0);
    @(negedge clk);
    sent = cycle;
    credits = credits - 1;
    hreq_valid = 1'b1;
    hreq_data = '0;
    hreq_data[REQ_OP_LSB +: 4] = HOP_RD_SHARED;
    hreq_data[REQ_TAG_LSB +: REQTAG_W] = REQTAG_W'(tag);
    hreq_data[REQ_LA_LSB +: LA_W] = la;
    @(negedge clk);
    hreq_valid = 1'b0;
  endtask

  task automatic send_command(input logic finish, input int id, input logic [PAGE_W-1:0] page, output int sent);
    @(negedge clk);
    sent = cycle;
    flip_cmd_valid = 1'b1;
    flip_cmd_data = {finish, FLIP_ID_W'(id), 1'b1, page};
    @(negedge clk);
    flip_cmd_valid = 1'b0;
  endtask

  task automatic start_and_end(input int id, input logic [PAGE_W-1:0] page, output int started);
    int done_before;
    int finished;
    done_before = done_count.exists(id) ? done_count[id] : 0;
    send_command(1'b0, id, page, started);
    while ((done_count.exists(id) ? done_count[id] : 0) == done_before && cycle < started + 200)
      @(posedge clk);
    if ((done_count.exists(id) ? done_count[id] : 0) == done_before)
      stop($sformatf("flip %0d of page %h was not reported done", id, page));
    send_command(1'b1, id, page, finished);
  endtask

  task automatic wait_grant(input int tag, input int from, input string what);
    while (!grant_cycle.exists(tag) && cycle < from + GRANT_LIMIT)
      @(posedge clk);
    if (!grant_cycle.exists(tag) || grant_cycle[tag] > from + GRANT_LIMIT)
      stop($sformatf("%s was not granted within %0d cycles of cycle %0d", what, GRANT_LIMIT, from));
  endtask

  // One host read of a device-bias page for each offset, and a start of a flip of that
  // page to host bias, sent that many cycles after the read (before it if negative), as
  // a flip that another slice asked for. Over the offsets the start meets the read in
  // every stage. At offset 1 it takes S1 right behind the read and is in S4 when the
  // read writes its flip request slot at S5, unless the read followed the queued start.
  // Every read must be granted after that one start.
  task automatic start_race();
    int sent;
    int started;
    int latest;
    int tag;
    logic [PAGE_W-1:0] page;

    tag = 0;
    for (int offset = FIRST_OFFSET; offset <= LAST_OFFSET; offset++) begin
      page = {17'h00A5, 8'(8'h40 + tag)};
      fork
        begin
          wait_cycles(offset < 0 ? -offset : 0);
          send_read(line_of(page), tag, sent);
        end
        begin
          wait_cycles(offset > 0 ? offset : 0);
          start_and_end(tag % FLIPS, page, started);
        end
      join
      latest = sent > started ? sent : started;
      wait_grant(tag, latest, $sformatf("offset %0d, the read of page %h", offset, page));
      $display("offset %2d: read in cycle %0d, start in cycle %0d, flip request %s, grant %0d cycles after the later",
               offset, sent, started, requested.exists(int'(page)) ? "sent" : "not sent", grant_cycle[tag] - latest);
      wait_cycles(20);
      tag++;
    end
  endtask

  // Eight host reads of device-bias pages fill the eight flip request slots, and their
  // flips start one at a time in the order asked. Each start must free its own slot
  // alone: each read is granted after its own start and no page is asked for twice.
  task automatic all_slots();
    int sent;
    int started;
    logic [PAGE_W-1:0] pages [FLIPS];

    for (int slot = 0; slot < FLIPS; slot++) begin
      pages[slot] = {17'h00A6, 8'(8'h60 + slot)};
      send_read(line_of(pages[slot]), 100 + slot, sent);
    end
    while (request_order.size() < FLIPS && cycle < sent + 100)
      @(posedge clk);
    if (request_order.size() < FLIPS)
      stop($sformatf("%0d flip requests for eight reads", request_order.size()));

    for (int index = 0; index < FLIPS; index++) begin
      int slot;
      slot = -1;
      for (int page = 0; page < FLIPS; page++) begin
        if (pages[page] == request_order[index])
          slot = page;
      end
      if (slot < 0)
        stop($sformatf("flip request for page %h, which no read asked for", request_order[index]));
      if (grant_cycle.exists(100 + slot))
        stop($sformatf("the read of page %h was granted before the start of its flip", pages[slot]));
      start_and_end(index, request_order[index], started);
      wait_grant(100 + slot, started, $sformatf("the read of page %h", pages[slot]));
      $display("flip request %0d, page %h: granted %0d cycles after its start", index, pages[slot], grant_cycle[100 + slot] - started);
      wait_cycles(10);
    end
  endtask

  initial begin
    cycle = 0;
    credits = 0;
    hreq_valid = 1'b0;
    hreq_data = '0;
    flip_cmd_valid = 1'b0;
    flip_cmd_data = '0;
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    wait_cycles(8);
    @(negedge clk);
    rst_n = 1'b1;
    ring_rst_n = 1'b1;

    // the sweep ends before the credits return
    wait (credits == LANE_DEPTH);
    wait_cycles(4);

    if ($test$plusargs("test=slots"))
      all_slots();
    else
      start_race();

    $display("BENCH PASS");
    $finish;
  end

  // watchdog
  initial begin
    #(period_ns * 20000.0);
    $display("BENCH FAIL: watchdog");
    $finish;
  end

endmodule
