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
  logic                   ord_ready;
  logic [ORD_W-1:0]       ord_data;
  logic                   rsp_valid;
  logic                   rsp_ready;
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
    .ord_ready       (ord_ready),
    .ord_data        (ord_data),
    .rsp_valid       (rsp_valid),
    .rsp_ready       (rsp_ready),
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
    if (rsp_valid && rsp_ready) begin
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

  // fresh pages for the cases below, two to a bias set, so that no start names a victim
  int page_count;

  function automatic logic [PAGE_W-1:0] fresh_page();
    logic [PAGE_W-1:0] page;
    page = {17'(17'h00B0 + page_count / 256), 8'(page_count % 256)};
    page_count++;
    return page;
  endfunction

  task automatic wait_request(input logic [PAGE_W-1:0] page, input int from, input string what);
    while (!requested.exists(int'(page)) && cycle < from + GRANT_LIMIT)
      @(posedge clk);
    if (!requested.exists(int'(page)))
      stop($sformatf("%s asked for no flip within %0d cycles of cycle %0d", what, GRANT_LIMIT, from));
  endtask

  task automatic fill_slots(input int first_tag, output logic [PAGE_W-1:0] pages [FLIPS]);
    int sent;
    for (int slot = 0; slot < FLIPS; slot++) begin
      pages[slot] = fresh_page();
      send_read(line_of(pages[slot]), first_tag + slot, sent);
    end
    for (int slot = 0; slot < FLIPS; slot++)
      wait_request(pages[slot], sent, $sformatf("the read of page %h", pages[slot]));
  endtask

  // A read of page A holds a slot, and a read of page B is sent with the start of A's
  // flip that many cycles after it. At offset 1 the start is in S4 while B's read
  // writes its own slot at S5. The start must free A's slot alone: A's read is granted,
  // B's flip is asked for, and B's read waits for its own start.
  task automatic compare_cycle();
    int sent;
    int started;
    int tag;
    logic [PAGE_W-1:0] first;
    logic [PAGE_W-1:0] second;

    tag = 200;
    for (int offset = -2; offset <= 4; offset++) begin
      first = fresh_page();
      second = fresh_page();
      send_read(line_of(first), tag, sent);
      wait_request(first, sent, $sformatf("offset %0d, the read of page %h", offset, first));
      wait_cycles(10);
      fork
        begin
          wait_cycles(offset < 0 ? -offset : 0);
          send_read(line_of(second), tag + 1, sent);
        end
        begin
          wait_cycles(offset > 0 ? offset : 0);
          start_and_end(0, first, started);
        end
      join
      wait_grant(tag, started, $sformatf("offset %0d, the read of page %h", offset, first));
      wait_request(second, sent, $sformatf("offset %0d, the read of page %h", offset, second));
      if (grant_cycle.exists(tag + 1))
        stop($sformatf("offset %0d: the read of page %h was granted before its start", offset, second));
      start_and_end(1, second, started);
      wait_grant(tag + 1, started, $sformatf("offset %0d, the read of page %h", offset, second));
      $display("offset %2d: page %h granted after its start, page %h asked for and granted after its own start",
               offset, first, second);
      wait_cycles(20);
      tag += 2;
    end
  endtask

  // the starts of the held slots after the first one, and the flip of the waiting read
  task automatic drain_slots(input logic [PAGE_W-1:0] pages [FLIPS], input int first_slot, input int first_tag,
                             input logic [PAGE_W-1:0] waiting, input int waiting_tag, input string what);
    int started;
    for (int slot = first_slot; slot < FLIPS; slot++) begin
      start_and_end(slot, pages[slot], started);
      wait_grant(first_tag + slot, started, $sformatf("%s, the read of page %h", what, pages[slot]));
    end
    wait_request(waiting, started, $sformatf("%s, the waiting read of page %h", what, waiting));
    if (grant_cycle.exists(waiting_tag))
      stop($sformatf("%s: the waiting read of page %h was granted before its start", what, waiting));
    start_and_end(0, waiting, started);
    wait_grant(waiting_tag, started, $sformatf("%s, the waiting read of page %h", what, waiting));
  endtask

  // Eight reads hold the eight slots, and a ninth read of another page finds them held.
  // The start of slot 0 is sent that many cycles after the ninth read, so that it
  // reaches S5 before the read's own S5, just after it and well after it. The ninth
  // read must take the freed slot and ask for its flip soon after that start.
  task automatic held_slots();
    int sent;
    int started;
    int tag;
    int done_before [2];
    logic [PAGE_W-1:0] pages [FLIPS];
    logic [PAGE_W-1:0] waiting;

    tag = 300;
    for (int offset = -4; offset <= 10; offset++) begin
      fill_slots(tag, pages);
      waiting = fresh_page();
      wait_cycles(10);
      fork
        begin
          wait_cycles(offset < 0 ? -offset : 0);
          send_read(line_of(waiting), tag + FLIPS, sent);
        end
        begin
          wait_cycles(offset > 0 ? offset : 0);
          start_and_end(0, pages[0], started);
        end
      join
      wait_grant(tag, started, $sformatf("offset %0d, the read of page %h", offset, pages[0]));
      wait_request(waiting, started, $sformatf("offset %0d, the ninth read", offset));
      $display("offset %2d: the ninth read asked for its flip %0d cycles after the start of slot 0",
               offset, requested[int'(waiting)] - started);
      drain_slots(pages, 1, tag, waiting, tag + FLIPS, $sformatf("offset %0d", offset));
      wait_cycles(20);
      tag += FLIPS + 1;
    end

    // starts of slots 0 and 1 in consecutive cycles while the ninth read waits
    fill_slots(tag, pages);
    waiting = fresh_page();
    send_read(line_of(waiting), tag + FLIPS, sent);
    wait_cycles(20);
    for (int id = 0; id < 2; id++)
      done_before[id] = done_count.exists(id) ? done_count[id] : 0;
    @(negedge clk);
    started = cycle;
    flip_cmd_valid = 1'b1;
    flip_cmd_data = {1'b0, FLIP_ID_W'(0), 1'b1, pages[0]};
    @(negedge clk);
    flip_cmd_data = {1'b0, FLIP_ID_W'(1), 1'b1, pages[1]};
    @(negedge clk);
    flip_cmd_valid = 1'b0;
    wait_grant(tag, started, "consecutive starts, the read of slot 0");
    wait_grant(tag + 1, started, "consecutive starts, the read of slot 1");
    wait_request(waiting, started, "consecutive starts, the ninth read");
    $display("consecutive starts: the ninth read asked for its flip %0d cycles after the first",
             requested[int'(waiting)] - started);
    while ((done_count[0] == done_before[0] || done_count[1] == done_before[1]) && cycle < started + 200)
      @(posedge clk);
    if (done_count[0] == done_before[0] || done_count[1] == done_before[1])
      stop("consecutive starts: a flip was not reported done");
    @(negedge clk);
    flip_cmd_valid = 1'b1;
    flip_cmd_data = {1'b1, FLIP_ID_W'(0), 1'b1, pages[0]};
    @(negedge clk);
    flip_cmd_data = {1'b1, FLIP_ID_W'(1), 1'b1, pages[1]};
    @(negedge clk);
    flip_cmd_valid = 1'b0;
    drain_slots(pages, 2, tag, waiting, tag + FLIPS, "consecutive starts");
  endtask

  // Six reads of host-bias pages fill the response and ordered-request queues, which are
  // held not ready, while eight reads hold the slots and a ninth waits for any slot.
  // The starts then wake reads that find no room for their outputs, and every read must
  // be granted once the queues drain.
  localparam int QUEUE_FILL = 6;

  task automatic outputs_full();
    int sent;
    int started;
    int tag;
    int asked;
    int drained;
    logic [PAGE_W-1:0] hosted [QUEUE_FILL];
    logic [PAGE_W-1:0] pages [FLIPS];
    logic [PAGE_W-1:0] waiting;

    tag = 500;
    for (int index = 0; index < QUEUE_FILL; index++) begin
      hosted[index] = fresh_page();
      send_read(line_of(hosted[index]), tag + index, sent);
      wait_request(hosted[index], sent, $sformatf("outputs held, the read of page %h", hosted[index]));
      start_and_end(index, hosted[index], started);
      wait_grant(tag + index, started, $sformatf("outputs held, the read of page %h", hosted[index]));
    end
    tag += QUEUE_FILL;

    fill_slots(tag, pages);
    waiting = fresh_page();
    send_read(line_of(waiting), tag + FLIPS, sent);
    wait_cycles(20);
    @(negedge clk);
    ord_ready = 1'b0;
    rsp_ready = 1'b0;
    for (int index = 0; index < QUEUE_FILL; index++)
      send_read(line_of(hosted[index]), tag + FLIPS + 1 + index, sent);
    wait_cycles(30);
    asked = request_order.size();
    for (int slot = 0; slot < 2; slot++)
      start_and_end(slot, pages[slot], started);
    wait_cycles(100);
    if (request_order.size() != asked)
      stop("outputs held: a woken read took a slot without room for its outputs");
    @(negedge clk);
    drained = cycle;
    ord_ready = 1'b1;
    rsp_ready = 1'b1;
    for (int slot = 0; slot < 2; slot++)
      wait_grant(tag + slot, drained, $sformatf("outputs held, the read of page %h", pages[slot]));
    for (int index = 0; index < QUEUE_FILL; index++)
      wait_grant(tag + FLIPS + 1 + index, drained, $sformatf("outputs held, the second read of page %h", hosted[index]));
    wait_request(waiting, drained, "outputs held, the ninth read");
    $display("outputs held: the woken reads waited for room, and the ninth read asked for its flip %0d cycles after the ports were ready",
             requested[int'(waiting)] - drained);
    drain_slots(pages, 2, tag, waiting, tag + FLIPS, "outputs held");
  endtask

  // Eight reads hold the slots, a ninth waits for any slot, and the start of slot 0 is
  // sent that many cycles before rst_n falls. After the sweep no flip may be asked for
  // and no read of before the reset granted, and a new read must be served as usual.
  // ring_rst_n alone in the same place must leave every read to be granted.
  task automatic reset_wait();
    int sent;
    int started;
    int tag;
    int asked;
    logic [PAGE_W-1:0] pages [FLIPS];
    logic [PAGE_W-1:0] waiting;

    tag = 600;
    for (int offset = 0; offset <= 8; offset++) begin
      fill_slots(tag, pages);
      waiting = fresh_page();
      send_read(line_of(waiting), tag + FLIPS, sent);
      wait_cycles(20);
      send_command(1'b0, 0, pages[0], started);
      wait_cycles(offset);
      @(negedge clk);
      rst_n = 1'b0;
      wait_cycles(40);
      @(negedge clk);
      credits = 0;
      rst_n = 1'b1;
      wait (credits == LANE_DEPTH);
      asked = request_order.size();
      wait_cycles(100);
      if (request_order.size() != asked)
        stop($sformatf("offset %0d: a flip was asked for after the reset", offset));
      for (int old = tag; old <= tag + FLIPS; old++) begin
        if (grant_cycle.exists(old) && grant_cycle[old] > started + offset)
          stop($sformatf("offset %0d: read %0d of before the reset was granted in cycle %0d", offset, old, grant_cycle[old]));
      end
      pages[0] = fresh_page();
      send_read(line_of(pages[0]), tag + FLIPS + 1, sent);
      wait_request(pages[0], sent, $sformatf("offset %0d, the read after the reset", offset));
      start_and_end(0, pages[0], started);
      wait_grant(tag + FLIPS + 1, started, $sformatf("offset %0d, the read after the reset", offset));
      $display("offset %2d: rst_n with eight held slots and a waiting read, no flip asked for after it, a new read granted",
               offset);
      tag += FLIPS + 2;
    end

    for (int offset = 0; offset <= 8; offset += 4) begin
      fill_slots(tag, pages);
      waiting = fresh_page();
      send_read(line_of(waiting), tag + FLIPS, sent);
      wait_cycles(20);
      fork
        start_and_end(0, pages[0], started);
        begin
          wait_cycles(offset);
          @(negedge clk);
          ring_rst_n = 1'b0;
          wait_cycles(40);
          @(negedge clk);
          ring_rst_n = 1'b1;
        end
      join
      wait_grant(tag, started, $sformatf("ring reset at offset %0d, the read of page %h", offset, pages[0]));
      drain_slots(pages, 1, tag, waiting, tag + FLIPS, $sformatf("ring reset at offset %0d", offset));
      $display("offset %2d: ring_rst_n with eight held slots and a waiting read, every read granted", offset);
      tag += FLIPS + 1;
    end
  endtask

  initial begin
    cycle = 0;
    credits = 0;
    page_count = 0;
    ord_ready = 1'b1;
    rsp_ready = 1'b1;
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
    else if ($test$plusargs("test=compare_cycle"))
      compare_cycle();
    else if ($test$plusargs("test=held_slots"))
      held_slots();
    else if ($test$plusargs("test=outputs_full"))
      outputs_full();
    else if ($test$plusargs("test=reset_wait"))
      reset_wait();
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
