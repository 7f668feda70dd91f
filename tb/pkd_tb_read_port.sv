module pkd_tb_read_port (
  input  logic        clk,
  input  logic        rst_pin_n,
  output logic        req_valid,
  output logic [15:0] req_addr,
  input  logic        req_ready,
  input  logic        rsp_valid,
  input  logic [31:0] rsp_data
);

  localparam int LATENCY = 3;

  // posted requests
  logic [15:0] post_addr[$];
  int unsigned post_tag[$];
  int unsigned next_tag;

  // the request on the port
  bit driving;
  int unsigned drive_tag;

  // accepted requests
  int unsigned flight_tag[$];
  longint flight_edge[$];

  // answers
  logic [31:0] answer[int unsigned];
  bit lost[int unsigned];
  bit background[int unsigned];
  int accept_edge[int unsigned];
  realtime accept_time[int unsigned];
  int unsigned finished[$];

  // cycle counting and reset edges
  longint cycle;
  realtime release_time;
  bit in_reset;
  bit reset_seen;
  int edges_since_release;
  bit early_edge;
  bit ready_seen;

  // figures
  longint answered;
  int max_latency;
  int errors;

  initial begin
    req_valid = 0;
    req_addr = '0;
    next_tag = 1;
    driving = 0;
    cycle = 0;
    in_reset = 0;
    reset_seen = 0;
    edges_since_release = 100;
    early_edge = 0;
    ready_seen = 0;
    answered = 0;
    max_latency = 0;
    errors = 0;
  end

  function automatic void fail(string text);
    errors++;
    if (errors <= 20)
      $display("BENCH FAIL t=%0t read port: %s", $realtime, text);
  endfunction

  function automatic int unsigned post(logic [15:0] addr, bit in_background);
    int unsigned tag;
    tag = next_tag;
    next_tag++;
    post_addr.push_back(addr);
    post_tag.push_back(tag);
    background[tag] = in_background;
    return tag;
  endfunction

  function automatic int pending();
    return post_addr.size() + (driving ? 1 : 0);
  endfunction

  function automatic bit done(int unsigned tag);
    return answer.exists(tag) || lost.exists(tag);
  endfunction

  function automatic bit take(int unsigned tag, output logic [31:0] data);
    bit was_lost;
    was_lost = lost.exists(tag);
    data = answer.exists(tag) ? answer[tag] : '0;
    if (answer.exists(tag))
      answer.delete(tag);
    if (was_lost)
      lost.delete(tag);
    background.delete(tag);
    if (accept_edge.exists(tag))
      accept_edge.delete(tag);
    if (accept_time.exists(tag))
      accept_time.delete(tag);
    return !was_lost;
  endfunction

  function automatic bit next_finished(output int unsigned tag);
    if (finished.size() == 0)
      return 0;
    tag = finished.pop_front();
    return 1;
  endfunction

  function automatic int accepted_at(int unsigned tag);
    return accept_edge.exists(tag) ? accept_edge[tag] : -1;
  endfunction

  function automatic realtime accepted_time(int unsigned tag);
    return accept_time.exists(tag) ? accept_time[tag] : -1.0;
  endfunction

  // requests not yet accepted are given up
  function automatic void drop_pending();
    int unsigned tag;
    while (post_tag.size() > 0) begin
      tag = post_tag.pop_front();
      void'(post_addr.pop_front());
      lost[tag] = 1;
      if (background[tag])
        finished.push_back(tag);
    end
    if (driving) begin
      lost[drive_tag] = 1;
      if (background[drive_tag])
        finished.push_back(drive_tag);
      driving = 0;
      req_valid = 0;
    end
  endfunction

  // reset pin: requests in flight are lost
  always @(negedge rst_pin_n) begin
    in_reset = 1;
    reset_seen = 1;
    while (flight_tag.size() > 0) begin
      int unsigned tag;
      tag = flight_tag.pop_front();
      void'(flight_edge.pop_front());
      lost[tag] = 1;
      if (background.exists(tag) && background[tag])
        finished.push_back(tag);
    end
  end

  always @(posedge rst_pin_n) begin
    in_reset = 0;
    release_time = $realtime;
    edges_since_release = 0;
    early_edge = 0;
  end

  // a request is held until accepted; acceptance is judged at the rising
  // edge from the ready seen half a cycle before
  always @(posedge clk) begin
    cycle++;
    if (!in_reset && edges_since_release < 100) begin
      if ($realtime >= release_time + 1.0)
        edges_since_release++;
      else
        early_edge = 1;
    end
    if (driving && req_valid && ready_seen && rst_pin_n) begin
      flight_tag.push_back(drive_tag);
      flight_edge.push_back(cycle);
      accept_edge[drive_tag] = edges_since_release;
      accept_time[drive_tag] = $realtime;
      driving = 0;
    end
  end

  always @(negedge clk) begin
    // ready
    if (reset_seen) begin
      if (in_reset) begin
        if (req_ready !== 1'b0)
          fail("rd_req_ready high in reset");
      end else if (edges_since_release == 1 || (edges_since_release == 2 && !early_edge)) begin
        if (req_ready !== 1'b0)
          fail($sformatf("rd_req_ready high in cycle %0d after reset", edges_since_release));
      end else if (edges_since_release >= 3) begin
        if (req_ready !== 1'b1)
          fail($sformatf("rd_req_ready not high in cycle %0d after reset", edges_since_release));
      end
    end
    ready_seen = req_ready === 1'b1;

    // a response exactly three cycles after acceptance, and in no other cycle
    if (reset_seen) begin
      if (in_reset) begin
        if (rsp_valid !== 1'b0)
          fail("rd_rsp_valid high in reset");
      end else if (rsp_valid === 1'b1) begin
        if (flight_tag.size() == 0)
          fail("rd_rsp_valid high with no request accepted");
        else begin
          int unsigned tag;
          int latency;
          latency = int'(cycle - flight_edge[0]);
          if (latency != LATENCY)
            fail($sformatf("response %0d cycles after acceptance", latency));
          if (latency > max_latency)
            max_latency = latency;
          tag = flight_tag.pop_front();
          void'(flight_edge.pop_front());
          answer[tag] = rsp_data;
          answered++;
          if (background.exists(tag) && background[tag])
            finished.push_back(tag);
        end
      end else if (rsp_valid !== 1'b0) begin
        fail("rd_rsp_valid unknown");
      end else if (flight_tag.size() > 0) begin
        if (flight_edge[0] + LATENCY == cycle)
          fail("no response three cycles after acceptance");
        if (flight_edge[0] + LATENCY + 4 < cycle) begin
          int unsigned tag;
          tag = flight_tag.pop_front();
          void'(flight_edge.pop_front());
          lost[tag] = 1;
          if (background.exists(tag) && background[tag])
            finished.push_back(tag);
        end
      end
    end

    // next request
    if (!driving && post_addr.size() > 0) begin
      req_addr = post_addr.pop_front();
      drive_tag = post_tag.pop_front();
      driving = 1;
    end
    req_valid = driving;
  end

endmodule
