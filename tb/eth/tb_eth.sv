// Ethernet MAC testbench: mac_unit between a PHY byte stream, an event FIFO stand-in and a register file
module tb_eth;

  localparam logic [47:0] MAC_DEFAULT = 48'h02_4C_31_54_4B_00;
  localparam logic [31:0] IP_DEFAULT = 32'hC0_A8_01_64;
  localparam logic [31:0] READOUT_IP_DEFAULT = 32'hC0_A8_01_01;
  localparam logic [15:0] READOUT_PORT_DEFAULT = 16'd5001;
  localparam int REQUEST_PORT = 5000;
  localparam int MINIMUM_GAP = 12;
  localparam int RX = 0;
  localparam int TX = 1;
  localparam int CTRL = 2;
  localparam int RX_PIPELINE_CYCLES = 32;

  // clocks
  localparam longint TX_PERIOD_PS = 8000;
  localparam longint CTRL_PERIOD_PS = 40000;
  longint period_ps [3];
  longint phase_ps [3];

  logic clk_rx = 1'b0;
  logic clk_tx = 1'b0;
  logic clk_ctrl = 1'b0;

  // eth_rx runs 125 ppm fast against eth_tx unless told otherwise
  initial begin
    longint rx_period;
    rx_period = 7999;
    void'($value$plusargs("rx_period_ps=%d", rx_period));
    period_ps = '{rx_period, TX_PERIOD_PS, CTRL_PERIOD_PS};
    phase_ps = '{4500, 1000, 3000};
    #(phase_ps[RX]);
    forever begin
      clk_rx = 1'b1;
      #(rx_period / 2);
      clk_rx = 1'b0;
      #(rx_period - rx_period / 2);
    end
  end

  initial begin
    #(1000);
    forever begin
      clk_tx = 1'b1;
      #(TX_PERIOD_PS / 2);
      clk_tx = 1'b0;
      #(TX_PERIOD_PS / 2);
    end
  end

  initial begin
    #(3000);
    forever begin
      clk_ctrl = 1'b1;
      #(CTRL_PERIOD_PS / 2);
      clk_ctrl = 1'b0;
      #(CTRL_PERIOD_PS / 2);
    end
  end

  longint rx_cycle = 0;
  longint tx_cycle = 0;
  longint ctrl_cycle = 0;
  always @(posedge clk_rx) rx_cycle <= rx_cycle + 1;
  always @(posedge clk_tx) tx_cycle <= tx_cycle + 1;
  always @(posedge clk_ctrl) ctrl_cycle <= ctrl_cycle + 1;

  function automatic longint next_edge(int domain, longint at);
    longint k;
    k = (at - phase_ps[domain] + period_ps[domain] - 1) / period_ps[domain];
    if (k < 0) k = 0;
    return phase_ps[domain] + k * period_ps[domain];
  endfunction

  task automatic wait_until_ps(longint at);
    if (at > longint'($time)) #(at - longint'($time));
  endtask

  function automatic string domain_name(int domain);
    return domain == RX ? "eth_rx" : domain == TX ? "eth_tx" : "ctrl";
  endfunction

  // design under test
  logic [2:0]  reset_rx = 3'b111;
  logic [2:0]  reset_tx = 3'b111;
  logic [2:0]  reset_ctrl = 3'b111;
  logic [7:0]  rx_data = '0;
  logic        rx_valid = 1'b0;
  logic        rx_error = 1'b0;
  logic [7:0]  tx_data;
  logic        tx_enable;
  logic        tx_error;
  logic        event_valid = 1'b0;
  logic [63:0] event_data = '0;
  logic        event_last = 1'b0;
  logic        event_ready;
  logic        bus_request;
  logic        bus_write;
  logic [23:0] bus_address;
  logic [31:0] bus_write_data;
  logic        bus_done = 1'b0;
  logic [2:0]  bus_status = '0;
  logic [31:0] bus_read_data = '0;
  logic        reg_request = 1'b0;
  logic        reg_write = 1'b0;
  logic [2:0]  reg_address = '0;
  logic [31:0] reg_write_data = '0;
  logic        reg_done;
  logic [2:0]  reg_status;
  logic [31:0] reg_read_data;
  logic        rx_frame_bad;
  logic        request_dropped;
  logic        ram_corrected;
  logic        ram_uncorrectable;
  logic [7:0]  mismatch;

  // event count clear from the accept line, not exercised here
  logic        counter_clear = 1'b0;

  mac_unit dut (.*);

  function automatic bit in_reset(int domain);
    return domain == RX ? |reset_rx : domain == TX ? |reset_tx : |reset_ctrl;
  endfunction

  // options
  string stimulus_path;
  string expected_path;
  string skew = "";
  int    max_report = 40;
  int    stop_after = 0;
  int    sync_timeout_us = 1000;
  int    await_timeout_us = 400;
  int    quiet_us = 20;
  int    bus_delay_max = 12;
  int    bus_delay_long = 60;
  int    trace = 0;

  function automatic string access_kind(bit write);
    string name;
    if (write) name = "write";
    else name = "read";
    return name;
  endfunction

  // reports
  int failures = 0;
  int passes = 0;
  int reported = 0;

  function automatic void report(string message);
    failures++;
    if (reported < max_report) $display("FAIL %s", message);
    else if (reported == max_report) $display("further failures not shown");
    reported++;
    if (stop_after > 0 && failures >= stop_after) begin
      $display("stopped after %0d failures", failures);
      $display("%0d passed, %0d failed", passes, failures);
      $fatal(1, "%0d failures", failures);
    end
  endfunction

  // expected answers, one entry per frame sent
  string       kind_of [int];
  logic [31:0] sequence_of [int];
  int          operation_start [int];
  int          operation_count [int];
  int          body_start [int];
  int          body_length [int];
  bit          operation_write [$];
  logic [23:0] operation_address [$];
  logic [31:0] operation_data [$];
  byte unsigned body_bytes [$];
  int          id_of_sequence [logic [31:0]];
  bit          optional [int];
  bit          may_restart [int];
  string       drop_reason [int];
  string       drop_counter [int];
  bit          learned = 1'b0;
  logic [31:0] learned_ip;
  logic [47:0] learned_mac;

  task automatic load_expected(string path);
    int fd;
    int code;
    int id;
    string kind;
    logic [31:0] value;
    int count;

    fd = $fopen(path, "r");
    if (fd == 0) $fatal(1, "cannot open expected file %s", path);
    while (!$feof(fd)) begin
      code = $fscanf(fd, "%d %s %h %d", id, kind, value, count);
      if (code <= 0) break;
      if (code != 4) $fatal(1, "%s: bad entry after frame %0d", path, id);
      // a request that may be dropped for want of room, if it is counted and runs none of its operations
      optional[id] = kind == "maybe";
      if (kind.len() > 5 && kind.substr(0, 4) == "drop-") begin
        int colon;
        colon = 0;
        for (int i = 5; i < kind.len(); i++) if (kind[i] == ":") colon = i;
        if (colon == 0) $fatal(1, "%s: frame %0d, drop kind %s names no counter", path, id, kind);
        drop_reason[id] = kind.substr(5, colon - 1);
        drop_counter[id] = kind.substr(colon + 1, kind.len() - 1);
        kind = "drop";
      end
      if (kind == "maybe") kind = "reply";
      kind_of[id] = kind;
      sequence_of[id] = value;
      if (kind == "reply" || kind == "drop" || kind == "ignore") id_of_sequence[value] = id;
      operation_start[id] = operation_write.size();
      operation_count[id] = count;
      for (int i = 0; i < count; i++) begin
        int write;
        logic [23:0] address;
        logic [31:0] data;
        code = $fscanf(fd, "%d %h %h", write, address, data);
        if (code != 3) $fatal(1, "%s: frame %0d, bad operation %0d", path, id, i);
        operation_write.push_back(write != 0);
        operation_address.push_back(address);
        operation_data.push_back(data);
      end
      code = $fscanf(fd, "%d", count);
      if (code != 1) $fatal(1, "%s: frame %0d, missing body length", path, id);
      body_start[id] = body_bytes.size();
      body_length[id] = count;
      for (int i = 0; i < count; i++) begin
        logic [7:0] b;
        code = $fscanf(fd, "%h", b);
        if (code != 1) $fatal(1, "%s: frame %0d, bad body byte %0d", path, id, i);
        body_bytes.push_back(b);
      end
    end
    $fclose(fd);
    if (kind_of.num() == 0) $fatal(1, "%s: no entries", path);
  endtask

  // reset windows and what they expose
  longint reset_assert_ps [$];
  longint reset_release_ps [$];
  int     reset_domain_of [$];
  longint pending_release_ps [3] = '{-1, -1, -1};
  bit     reset_active [3] = '{0, 0, 0};
  longint quiet_until_ps [3] = '{0, 0, 0};
  int     reset_count [3] = '{0, 0, 0};

  // per frame sent
  longint start_ps [int];
  longint end_ps [int];
  bit     exposed [int];
  bit     cut [int];
  bit     answered [int];
  int     executed [int];
  int     reply_queue [$];
  int     arp_queue [$];
  int     operation_queue [$];   // frame ids, one entry per expected operation
  int     operation_index [$];
  int     frames_cut = 0;
  int     requests_exposed = 0;
  int     requests_lost = 0;
  int     optional_lost = 0;
  int     restarts = 0;
  int     optional_lost_total = 0;
  longint last_activity_ps = 0;
  int     pending_drop [$];
  int     pending_drop_rx [$];
  int     pending_drop_request [$];

  // Each dropped frame is counted once, on the counter its reason names, before the next request is answered.
  function automatic void settle_drops();
    for (int i = 0; i < pending_drop.size(); i++) begin
      int id;
      int rx_delta;
      int request_delta;
      int want_rx;
      int want_request;
      id = pending_drop[i];
      rx_delta = (i + 1 < pending_drop.size() ? pending_drop_rx[i + 1] : rx_bad_count) - pending_drop_rx[i];
      request_delta = (i + 1 < pending_drop.size() ? pending_drop_request[i + 1] : dropped_count) - pending_drop_request[i];
      want_rx = drop_counter[id] == "rx" ? 1 : 0;
      want_request = drop_counter[id] == "request" ? 1 : 0;
      if (rx_delta != want_rx || request_delta != want_request)
        report($sformatf("frame %0d (%s) counted %0d times by rx_frame_bad and %0d by request_dropped, expected %0d and %0d",
                         id, drop_reason[id], rx_delta, request_delta, want_rx, want_request));
      else passes++;
    end
    pending_drop.delete();
    pending_drop_rx.delete();
    pending_drop_request.delete();
  endfunction

  // events
  typedef struct {
    int          id;
    int          stall;
    int          long_stall_at;
    int          start;
    int          length;
  } event_t;

  event_t      event_queue [$];
  logic [63:0] event_words [$];
  int          readout_queue [$];    // indices into readout_* below
  int          readout_start [$];
  int          readout_length [$];
  logic [31:0] readout_ip_of [$];
  logic [15:0] readout_port_of [$];
  bit          readout_exposed [$];
  longint      readout_number [$];
  int          events_taken = 0;
  int          events_restarted = 0;
  int          events_lost = 0;

  // board registers as the bench tracks them from the eth_tx port
  logic [47:0] board_mac = MAC_DEFAULT;
  logic [31:0] board_ip = IP_DEFAULT;
  logic [31:0] readout_ip = READOUT_IP_DEFAULT;
  logic [15:0] readout_port = READOUT_PORT_DEFAULT;
  // Every event taken gets the next number of the event counter, so a lost event leaves a gap.
  longint      event_number = 0;

  function automatic void expose_pending(int domain);
    foreach (start_ps[id]) begin
      if (answered[id] || cut[id] || exposed[id]) continue;
      if (kind_of[id] != "reply" && kind_of[id] != "arp") continue;

      // A frame still in the receive pipeline is lost with the frame being received.
      if (domain == RX && end_ps.exists(id) && longint'($time) - end_ps[id] < RX_PIPELINE_CYCLES * period_ps[RX]) begin
        exposed[id] = 1'b1;
        requests_exposed++;
      end

      // The request being run when ctrl is reset runs again from its first operation.
      if (domain == CTRL && executed[id] > 0) may_restart[id] = 1'b1;
    end
    if (domain == TX) begin
      foreach (readout_exposed[i]) readout_exposed[i] = 1'b1;
      event_number = 0;
    end
  endfunction

  task automatic apply_reset(int domain, longint delay_ns, int cycles);
    longint at;
    longint release_edge;

    at = longint'($time) + delay_ns * 1000 + 333;
    release_edge = next_edge(domain, at) + longint'(cycles - 1) * period_ps[domain];
    pending_release_ps[domain] = release_edge;
    reset_domain_of.push_back(domain);
    reset_assert_ps.push_back(at);
    reset_release_ps.push_back(release_edge);
    wait_until_ps(at);
    case (domain)
      RX: reset_rx = 3'b111;
      TX: reset_tx = 3'b111;
      default: reset_ctrl = 3'b111;
    endcase
    reset_active[domain] = 1'b1;
    reset_count[domain]++;
    expose_pending(domain);
    if (trace > 0) $display("%0t: %s reset asserted until %0t", $time, domain_name(domain), release_edge);

    // Release just after the edge that starts the first cycle out of reset, so no process sees the
    // release at that edge.
    wait_until_ps(release_edge + 1000);
    case (domain)
      RX: reset_rx = 3'b000;
      TX: reset_tx = 3'b000;
      default: reset_ctrl = 3'b000;
    endcase
    if (longint'($time) != release_edge + 1000)
      report($sformatf("bench: %s reset released at %0t ps, planned %0t", domain_name(domain), $time, release_edge));
    reset_active[domain] = 1'b0;
    quiet_until_ps[domain] = release_edge + (skew == "quiet" ? 1000 * period_ps[domain] : 0);
  endtask

  // Power-up: every domain starts in reset and leaves it on its own clock.
  initial begin
    fork
      begin repeat (20) @(posedge clk_rx); #(1000); reset_rx = 3'b000; end
      begin repeat (20) @(posedge clk_tx); #(1000); reset_tx = 3'b000; end
      begin repeat (8) @(posedge clk_ctrl); #(1000); reset_ctrl = 3'b000; end
    join
  end

  // receive side
  int rx_bad_count = 0;
  int dropped_count = 0;
  int rx_bad_base = 0;
  int dropped_base = 0;
  int counted_at_last_sync = 0;
  int want_at_last_sync = 0;

  always @(posedge clk_rx) if (rx_frame_bad) rx_bad_count++;

  task automatic rx_drive(input logic valid, input logic [7:0] data, input logic error);
    @(posedge clk_rx);
    #(1000);
    rx_valid = valid;
    rx_data = data;
    rx_error = error;
  endtask

  task automatic send_frame(int id, int gap, int error_at, ref byte unsigned frame [$]);
    bit overlapped;

    for (int i = 0; i < gap; i++) rx_drive(1'b0, 8'h00, 1'b0);
    start_ps[id] = longint'($time) + period_ps[RX] - 1000;
    exposed[id] = 1'b0;
    answered[id] = 1'b0;
    executed[id] = 0;
    cut[id] = 1'b0;
    if (kind_of[id] == "reply") reply_queue.push_back(id);
    if (kind_of[id] == "arp") arp_queue.push_back(id);
    foreach (frame[i]) rx_drive(1'b1, frame[i], i == error_at);
    rx_drive(1'b0, 8'h00, 1'b0);
    end_ps[id] = longint'($time) - 1000;

    // A frame that overlaps an eth_rx reset must not be taken.
    overlapped = 1'b0;
    foreach (reset_domain_of[r])
      if (reset_domain_of[r] == RX && reset_assert_ps[r] < end_ps[id] && reset_release_ps[r] > start_ps[id])
        overlapped = 1'b1;
    if (kind_of[id] == "drop") begin
      pending_drop.push_back(id);
      pending_drop_rx.push_back(rx_bad_count);
      pending_drop_request.push_back(dropped_count);
    end
    if (overlapped) begin
      cut[id] = 1'b1;
      frames_cut++;
    end else if (kind_of[id] == "reply") begin
      for (int i = 0; i < operation_count[id]; i++) begin
        operation_queue.push_back(id);
        operation_index.push_back(i);
      end
    end
  endtask

  // register file behind bus_*
  logic [31:0] file_value [int];
  bit          running = 1'b0;
  int          bus_operations = 0;
  int          bus_forwarded = 0;
  int          bus_status_count [8] = '{0, 0, 0, 0, 0, 0, 0, 0};

  function automatic logic [31:0] register_hash(logic [23:0] address);
    logic [31:0] product;
    product = 32'(address) * 32'h9E3779B1;
    return product ^ 32'h5A5A1234;
  endfunction

  function automatic bit is_plain(logic [23:0] a);    return a >= 24'h000100 && a < 24'h000140; endfunction
  function automatic bit is_constant(logic [23:0] a); return a >= 24'h000140 && a < 24'h000160; endfunction
  function automatic bit is_narrow(logic [23:0] a);   return a >= 24'h000160 && a < 24'h000180; endfunction
  function automatic bit is_guarded(logic [23:0] a);  return a >= 24'h020100 && a < 24'h020140; endfunction
  function automatic bit is_in_reset(logic [23:0] a); return a >= 24'h010100 && a < 24'h010120; endfunction
  function automatic bit is_eth(logic [23:0] a);      return a >= 24'h200000 && a < 24'h200006; endfunction

  function automatic logic [31:0] stored(logic [23:0] a);
    if (file_value.exists(int'(a))) return file_value[int'(a)];
    if (a == 24'h000002) return 32'd0;
    if (is_narrow(a)) return register_hash(a) & 32'hFFF;
    return register_hash(a);
  endfunction

  // Status and data of a local access, with its effect. Forwarded accesses are answered by the eth_tx port.
  function automatic void local_access(input bit write, input logic [23:0] a, input logic [31:0] data,
                                       output logic [2:0] status, output logic [31:0] value);
    status = 3'd0;
    value = 32'd0;
    if (a == 24'h000002) begin
      if (write) begin
        file_value[2] = {31'd0, data[0]};
        running = data[0];
      end
      value = stored(a);
    end else if (is_in_reset(a)) begin
      status = 3'd2;
    end else if (is_plain(a) || is_narrow(a) || is_guarded(a)) begin
      if (write && is_guarded(a) && running) begin
        status = 3'd3;
        return;
      end
      if (write) file_value[int'(a)] = is_narrow(a) ? data & 32'hFFF : data;
      value = stored(a);
    end else if (is_constant(a)) begin
      value = stored(a);
    end else begin
      status = 3'd1;
    end
  endfunction

  // operation order
  function automatic void check_operation(bit write, logic [23:0] address, logic [31:0] data);
    while (operation_queue.size() > 0) begin
      int id;
      int index;
      int o;
      id = operation_queue[0];
      index = operation_index[0];
      o = operation_start[id] + index;
      if (!answered[id] && operation_write[o] == write && operation_address[o] == address
          && (!write || operation_data[o] == data)) begin
        void'(operation_queue.pop_front());
        void'(operation_index.pop_front());
        executed[id]++;
        passes++;
        return;
      end
      if (may_restart.exists(id) && may_restart[id] && !answered[id]
          && operation_write[operation_start[id]] == write && operation_address[operation_start[id]] == address
          && (!write || operation_data[operation_start[id]] == data)) begin
        while (operation_queue.size() > 0 && operation_queue[0] == id) begin
          void'(operation_queue.pop_front());
          void'(operation_index.pop_front());
        end
        for (int i = operation_count[id] - 1; i >= 1; i--) begin
          operation_queue.push_front(id);
          operation_index.push_front(i);
        end
        may_restart[id] = 1'b0;
        executed[id] = 1;
        restarts++;
        passes++;
        return;
      end
      if (!exposed[id] && !answered[id] && !(optional[id] && executed[id] == 0)) begin
        if (optional[id])
          report($sformatf("ctrl cycle %0d: frame %0d left after %0d of its %0d operations", ctrl_cycle, id,
                           executed[id], operation_count[id]));
        break;
      end
      while (operation_queue.size() > 0 && operation_queue[0] == id) begin
        void'(operation_queue.pop_front());
        void'(operation_index.pop_front());
      end
    end
    if (operation_queue.size() == 0)
      report($sformatf("ctrl cycle %0d: bus operation %s %06h %08h with no operation expected",
                       ctrl_cycle, access_kind(write), address, data));
    else begin
      int id;
      int o;
      id = operation_queue[0];
      o = operation_start[id] + operation_index[0];
      report($sformatf("ctrl cycle %0d: bus operation %s %06h %08h, expected operation %0d of frame %0d (%s %06h %08h)",
                       ctrl_cycle, access_kind(write), address, data, operation_index[0], id,
                       access_kind(operation_write[o]), operation_address[o], operation_data[o]));
    end
  endfunction

  // ctrl-to-eth_tx bridge stand-in
  bit          forward_request = 1'b0;
  bit          forward_write;
  logic [2:0]  forward_address;
  logic [31:0] forward_data;
  bit          forward_done = 1'b0;
  logic [2:0]  forward_status;
  logic [31:0] forward_value;

  typedef enum {IDLE, WAITING, FORWARD, RETURN} bus_state_t;
  longint last_done_cycle = -100;

  initial begin : bus_model
    bus_state_t state;
    int countdown;
    bit op_write;
    logic [23:0] op_address;
    logic [31:0] op_data;
    logic [2:0] answer_status;
    logic [31:0] answer_value;
    bit done_now;

    state = IDLE;
    countdown = 0;
    forever begin
      @(posedge clk_ctrl);
      if (bus_done) begin
        bus_operations++;
        bus_status_count[bus_status]++;
        if (trace > 1) $display("%0t: bus %s %06h %08h -> %0d %08h", $time, access_kind(op_write),
                                op_address, op_data, bus_status, bus_read_data);
      end
      #(1000);
      bus_done = 1'b0;
      bus_status = '0;
      bus_read_data = '0;
      if (|reset_ctrl) begin
        last_done_cycle = -100;
        state = IDLE;
        forward_request = 1'b0;
        if (bus_request && ctrl_reset_cycles() > 1)
          report($sformatf("ctrl cycle %0d: bus_request while the ctrl logic is in reset", ctrl_cycle));
        continue;
      end

      // bus_request drops in the cycle after bus_done and stays low for at least five cycles
      if (bus_request && ctrl_cycle == last_done_cycle + 1)
        report($sformatf("ctrl cycle %0d: bus_request still high in the cycle after bus_done", ctrl_cycle));
      else if (bus_request && state == IDLE && ctrl_cycle < last_done_cycle + (skew == "spacing" ? 1000 : 6))
        report($sformatf("ctrl cycle %0d: bus operation %0d cycles after the last bus_done, at least %0d expected",
                         ctrl_cycle, ctrl_cycle - last_done_cycle, skew == "spacing" ? 1000 : 6));

      done_now = 1'b0;
      case (state)
        IDLE: if (bus_request) begin
          op_write = bus_write;
          op_address = bus_address;
          op_data = bus_write_data;
          check_operation(op_write, op_address, op_data);
          if (is_eth(op_address) && !(op_write && running && op_address != 24'h200005) && !(|reset_tx)) begin
            state = FORWARD;
            countdown = 2 + $urandom_range(0, 1);
            bus_forwarded++;
          end else begin
            if (is_eth(op_address)) begin
              answer_status = |reset_tx ? 3'd2 : 3'd3;
              answer_value = '0;
            end else begin
              local_access(op_write, op_address, op_data, answer_status, answer_value);
            end
            countdown = next_delay(answer_status);
            if (countdown == 0) done_now = 1'b1;
            else state = WAITING;
          end
        end
        WAITING: begin
          check_held(op_write, op_address, op_data);
          countdown--;
          if (countdown == 0) begin
            done_now = 1'b1;
            state = IDLE;
          end
        end
        FORWARD: begin
          check_held(op_write, op_address, op_data);
          if (countdown > 0) begin
            countdown--;
            if (countdown == 0) begin
              forward_write = op_write;
              forward_address = 3'(op_address - 24'h200000);
              forward_data = op_data;
              forward_done = 1'b0;
              forward_request = 1'b1;
            end
          end else if (forward_done) begin
            forward_request = 1'b0;
            forward_done = 1'b0;
            answer_status = forward_status;
            answer_value = forward_value;
            countdown = 2 + $urandom_range(0, 1);
            state = RETURN;
          end else if (|reset_tx) begin
            forward_request = 1'b0;
            answer_status = 3'd2;
            answer_value = '0;
            countdown = 2;
            state = RETURN;
          end
        end
        RETURN: begin
          check_held(op_write, op_address, op_data);
          countdown--;
          if (countdown == 0) begin
            done_now = 1'b1;
            state = IDLE;
          end
        end
      endcase
      if (done_now) begin
        last_done_cycle = ctrl_cycle;
        bus_done = 1'b1;
        bus_status = answer_status;
        bus_read_data = answer_value;
        state = IDLE;
      end
    end
  end

  function automatic int ctrl_reset_cycles();
    longint since;
    since = 0;
    foreach (reset_domain_of[r])
      if (reset_domain_of[r] == CTRL && reset_assert_ps[r] <= longint'($time)) since = reset_assert_ps[r];
    return int'((longint'($time) - since) / period_ps[CTRL]);
  endfunction

  function automatic int next_delay(logic [2:0] status);
    int roll;
    roll = $urandom_range(0, 99);
    if (status == 3'd2) return $urandom_range(0, 14);
    if (roll < 15) return 0;
    if (roll < 90) return $urandom_range(1, bus_delay_max);
    return $urandom_range(bus_delay_max, bus_delay_long);
  endfunction

  function automatic void check_held(bit write, logic [23:0] address, logic [31:0] data);
    if (!bus_request)
      report($sformatf("ctrl cycle %0d: bus_request dropped before bus_done", ctrl_cycle));
    else if (bus_write != write || bus_address != address || (write && bus_write_data != data))
      report($sformatf("ctrl cycle %0d: bus operation changed while held (%0d %06h %08h, was %0d %06h %08h)",
                       ctrl_cycle, bus_write, bus_address, bus_write_data, write, address, data));
  endfunction

  always @(posedge clk_ctrl) if (request_dropped) dropped_count++;
  always @(posedge clk_ctrl) if (bus_request) last_activity_ps = longint'($time);
  always @(posedge clk_tx) if (tx_enable) last_activity_ps = longint'($time);

  always @(posedge clk_ctrl) if (trace > 2 && ctrl_cycle % 2500 == 0) $display("%0t: ctrl cycle %0d", $time, ctrl_cycle);

  // eth_tx register port, shared by the bridge stand-in and direct accesses
  bit     port_busy = 1'b0;
  bit     port_outstanding = 1'b0;
  int     port_accesses = 0;

  task automatic port_access(input bit write, input logic [2:0] address, input logic [31:0] data,
                             output logic [2:0] status, output logic [31:0] value, output bit refused);
    int waited;
    bit one_cycle;

    // The register map's bridge gives a one-cycle request, and a held one must work as well.
    one_cycle = $urandom_range(0, 1) == 1;
    @(posedge clk_tx);
    #(1000);
    reg_request = 1'b1;
    reg_write = write;
    reg_address = address;
    reg_write_data = data;
    port_outstanding = 1'b1;
    waited = 0;
    refused = 1'b0;
    forever begin
      @(posedge clk_tx);
      if (reset_active[TX]) begin
        refused = 1'b1;
        break;
      end
      if (reg_done) break;
      if (one_cycle) begin
        #(1000);
        reg_request = 1'b0;
      end
      waited++;
      if (waited == 200) begin
        report($sformatf("eth_tx cycle %0d: no reg_done within 200 cycles of a %s of register %0d",
                         tx_cycle, access_kind(write), address));
        refused = 1'b1;
        break;
      end
    end
    if (!refused && waited != (skew == "register" ? 3 : 2))
      report($sformatf("eth_tx cycle %0d: reg_done %0d cycles after the request, expected %0d", tx_cycle, waited,
                       skew == "register" ? 3 : 2));
    status = reg_status;
    value = reg_read_data;
    #(1000);
    reg_request = 1'b0;
    port_outstanding = 1'b0;
    port_accesses++;
    if (!refused && status == 3'd0 && write) begin
      case (address)
        3'd0: board_mac[31:0] = data;
        3'd1: board_mac[47:32] = data[15:0];
        3'd2: board_ip = data;
        3'd3: begin
          readout_ip = data;
          learned = 1'b0;
        end
        3'd4: readout_port = data[15:0];
        default: ;
      endcase
    end
  endtask

  initial begin : forwarder
    logic [2:0] status;
    logic [31:0] value;
    bit refused;
    forever begin
      @(posedge clk_ctrl);
      if (forward_request && !forward_done && !port_busy) begin
        port_busy = 1'b1;
        port_access(forward_write, forward_address, forward_data, status, value, refused);
        port_busy = 1'b0;
        forward_status = refused ? 3'd2 : status;
        forward_value = refused ? 32'd0 : value;
        forward_done = 1'b1;
        wait (!forward_request);
      end
    end
  end

  // reg_done only answers a request
  always @(posedge clk_tx)
    if (reg_done && !port_outstanding)
      report($sformatf("eth_tx cycle %0d: reg_done without a request", tx_cycle));

  task automatic direct_access(bit write, logic [2:0] address, logic [31:0] data, logic [2:0] want_status,
                               logic [31:0] want_value);
    logic [2:0] status;
    logic [31:0] value;
    bit refused;
    if (pending_release_ps[TX] > longint'($time)) wait_until_ps(pending_release_ps[TX] - period_ps[TX] / 2);
    wait (!port_busy);
    port_busy = 1'b1;
    port_access(write, address, data, status, value, refused);
    port_busy = 1'b0;
    if (refused || status != want_status || value != want_value)
      report($sformatf("eth_tx cycle %0d: register %0d %s gave status %0d data %08h%s, expected status %0d data %08h",
                       tx_cycle, address, access_kind(write), status, value, refused ? " (refused)" : "",
                       want_status, want_value));
    else passes++;
  endtask

  // event FIFO stand-in
  int  event_word = 0;
  bit  event_started = 1'b0;
  int  stall_left = 0;
  bit  long_stall_done = 1'b0;
  bit  gap_drawn = 1'b0;

  initial begin : event_source
    bit taken;
    forever begin
      @(posedge clk_tx);
      taken = event_valid && event_ready && !(|reset_tx);
      if (taken) begin
        event_t e;
        e = event_queue[0];
        if (trace > 3) $display("%0t: event %0d word %0d of %0d taken: %016h", $time, e.id, event_word, e.length, event_data);
        event_word++;
        event_started = 1'b1;
        if (event_word == e.length) begin
          readout_start.push_back(e.start);
          readout_length.push_back(e.length);
          readout_ip_of.push_back(readout_ip);
          readout_port_of.push_back(readout_port);
          readout_exposed.push_back(1'b0);
          readout_number.push_back(event_number);
          event_number++;
          readout_queue.push_back(readout_start.size() - 1);
          events_taken++;
          void'(event_queue.pop_front());
          event_word = 0;
          event_started = 1'b0;
          long_stall_done = 1'b0;
        end
      end
      if (event_ready && ((|reset_tx) && tx_reset_cycles() > 1
                          || skew == "quiet" && longint'($time) <= quiet_until_ps[TX]))
        report($sformatf("eth_tx cycle %0d: event_ready while the eth_tx logic is in reset", tx_cycle));

      // After an eth_tx reset the sender starts the event it was sending again from its header.
      if ((|reset_tx) && event_started) begin
        if (trace > 3) $display("%0t: event %0d restarted at word %0d", $time, event_queue[0].id, event_word);
        events_restarted++;
        event_word = 0;
        event_started = 1'b0;
        taken = 1'b1;
      end

      #(1000);
      if (event_valid && !taken) continue;
      event_valid = 1'b0;
      event_last = 1'b0;
      if (event_queue.size() == 0) continue;

      // A word once shown stays until it is taken, as in a FIFO. The gap before each word is drawn once.
      if (!gap_drawn) begin
        gap_drawn = 1'b1;
        if (event_word == event_queue[0].long_stall_at && !long_stall_done) begin
          long_stall_done = 1'b1;
          stall_left = 300;
        end else if (event_queue[0].stall > 0 && $urandom_range(0, 99) < event_queue[0].stall) begin
          // The sender leaves at most five cycles between two words of an event.
          stall_left = event_word == 0 ? $urandom_range(1, 40) : $urandom_range(1, 3);
        end
      end
      if (stall_left > 0) begin
        stall_left--;
        continue;
      end
      gap_drawn = 1'b0;
      event_valid = 1'b1;
      event_data = event_words[event_queue[0].start + event_word];
      event_last = event_word == event_queue[0].length - 1;
    end
  end

  function automatic int tx_reset_cycles();
    longint since;
    since = 0;
    foreach (reset_domain_of[r])
      if (reset_domain_of[r] == TX && reset_assert_ps[r] <= longint'($time)) since = reset_assert_ps[r];
    return int'((longint'($time) - since) / period_ps[TX]);
  endfunction

  // transmit monitor
  byte unsigned tx_frame [$];
  int     tx_idle = 1000;
  bit     tx_cut = 1'b0;
  int     frames_seen = 0;
  int     frames_cut_tx = 0;
  int     arp_replies = 0;
  int     replies = 0;
  int     readouts = 0;
  int     corrected_pulses = 0;
  bit     skew_used = 1'b0;
  int     uncorrectable_pulses = 0;
  longint tx_frame_start = 0;

  always @(posedge clk_tx) begin
    if (ram_corrected) corrected_pulses++;
    if (ram_uncorrectable) uncorrectable_pulses++;
    if (mismatch != 0 && !(|reset_tx) && !(|reset_rx) && !(|reset_ctrl))
      report($sformatf("eth_tx cycle %0d: mismatch %08b", tx_cycle, mismatch));
    if (tx_error)
      report($sformatf("eth_tx cycle %0d: tx_error asserted", tx_cycle));
    if (tx_enable && (|reset_tx) && tx_reset_cycles() > 1)
      report($sformatf("eth_tx cycle %0d: tx_enable while the eth_tx logic is in reset", tx_cycle));

    if (tx_enable) begin
      if (tx_frame.size() == 0) begin
        if (tx_idle < (skew == "gap" ? 100000 : MINIMUM_GAP))
          report($sformatf("eth_tx cycle %0d: %0d idle cycles before a frame, at least %0d needed",
                           tx_cycle, tx_idle, MINIMUM_GAP));
        tx_cut = 1'b0;
        tx_frame_start = tx_cycle;
      end
      tx_frame.push_back(tx_data);
      if (|reset_tx) tx_cut = 1'b1;
      tx_idle = 0;
    end else begin
      if (tx_frame.size() > 0) begin
        if (|reset_tx || tx_cut) begin
          frames_cut_tx++;
          if (trace > 0) $display("%0t: frame of %0d bytes cut by an eth_tx reset", $time, tx_frame.size());
        end else begin
          check_frame(tx_frame, tx_frame_start);
        end
        tx_frame.delete();
      end
      tx_idle++;
    end
  end

  function automatic logic [31:0] crc32(ref byte unsigned frame [$], input int first, input int count);
    logic [31:0] crc;
    crc = 32'hFFFFFFFF;
    for (int i = first; i < first + count; i++) begin
      crc ^= 32'(frame[i]);
      for (int b = 0; b < 8; b++) crc = crc[0] ? (crc >> 1) ^ 32'hEDB88320 : crc >> 1;
    end
    return ~crc;
  endfunction

  function automatic logic [15:0] sum16(ref byte unsigned frame [$], input int first, input int count,
                                        input logic [31:0] start);
    logic [31:0] total;
    total = start;
    for (int i = 0; i < count; i += 2) begin
      total += {frame[first + i], i + 1 < count ? frame[first + i + 1] : 8'h00};
      total = (total & 32'hFFFF) + (total >> 16);
    end
    total = (total & 32'hFFFF) + (total >> 16);
    return 16'(total);
  endfunction

  function automatic logic [15:0] be16(ref byte unsigned frame [$], input int at);
    return {frame[at], frame[at + 1]};
  endfunction

  function automatic logic [31:0] be32(ref byte unsigned frame [$], input int at);
    return {frame[at], frame[at + 1], frame[at + 2], frame[at + 3]};
  endfunction

  function automatic logic [47:0] be48(ref byte unsigned frame [$], input int at);
    return {frame[at], frame[at + 1], frame[at + 2], frame[at + 3], frame[at + 4], frame[at + 5]};
  endfunction

  // Body offsets below count from the destination address (byte 0 after the SFD).
  function automatic void check_frame(ref byte unsigned line [$], input longint first_cycle);
    byte unsigned body [$];
    int length;
    int ip_total;
    logic [31:0] fcs;
    logic [15:0] ethertype;
    string where;
    bit good;

    frames_seen++;
    where = $sformatf("frame at eth_tx cycle %0d", first_cycle);
    good = 1'b1;

    // line format
    for (int i = 0; i < 8 && i < line.size(); i++)
      if (line[i] != (i == 7 ? (skew == "preamble" ? 8'hD4 : 8'hD5) : 8'h55)) begin
        report($sformatf("%s: preamble byte %0d is %02h", where, i, line[i]));
        return;
      end
    if (line.size() < 8 + 64 || line.size() > 8 + 1518) begin
      report($sformatf("%s: %0d bytes after the SFD, outside 64 to 1518", where, line.size() - 8));
      return;
    end
    length = line.size() - 12;
    for (int i = 8; i < 8 + length; i++) body.push_back(line[i]);
    fcs = crc32(line, 8, length) ^ (skew == "fcs" ? 32'h1 : 32'h0);
    if ({line[line.size() - 1], line[line.size() - 2], line[line.size() - 3], line[line.size() - 4]} != fcs) begin
      report($sformatf("%s: FCS %02h%02h%02h%02h, expected %08h", where, line[line.size() - 1],
                       line[line.size() - 2], line[line.size() - 3], line[line.size() - 4], fcs));
      return;
    end
    if (be48(body, 6) != board_mac) begin
      report($sformatf("%s: source address %012h, expected %012h", where, be48(body, 6), board_mac));
      good = 1'b0;
    end
    ethertype = be16(body, 12);

    if (ethertype == 16'h0806) begin
      arp_replies++;
      check_arp(body, where);
      return;
    end
    if (ethertype != 16'h0800) begin
      report($sformatf("%s: ethertype %04h", where, ethertype));
      return;
    end

    // IPv4 and UDP
    ip_total = be16(body, 16);
    if (body[14] != 8'h45 || body[15] != 8'h00) begin
      report($sformatf("%s: IPv4 version, length or service %02h %02h", where, body[14], body[15]));
      return;
    end
    if (ip_total < 28 || 14 + ip_total > length) begin
      report($sformatf("%s: IPv4 total length %0d in %0d frame bytes", where, ip_total, length));
      return;
    end
    if (14 + ip_total < 60 ? length != 60 : length != 14 + ip_total) begin
      report($sformatf("%s: %0d frame bytes for an IPv4 total length of %0d", where, length, ip_total));
      good = 1'b0;
    end
    for (int i = 14 + ip_total; i < length; i++)
      if (body[i] != (skew == "padding" ? 8'h01 : 8'h00)) begin
        report($sformatf("%s: padding byte %0d is %02h", where, i, body[i]));
        good = 1'b0;
        break;
      end
    if (body[20][5] || body[20][4:0] != 0 || body[21] != 0) begin
      report($sformatf("%s: fragment field %02h%02h", where, body[20], body[21]));
      good = 1'b0;
    end
    if (body[22] == 0 || skew == "ttl") begin
      report($sformatf("%s: TTL %0d", where, body[22]));
      good = 1'b0;
    end
    if (body[23] != 8'd17) begin
      report($sformatf("%s: protocol %0d", where, body[23]));
      return;
    end
    if (sum16(body, 14, 20, skew == "ip_checksum" ? 32'h1 : 32'h0) != 16'hFFFF) begin
      report($sformatf("%s: IPv4 header checksum %04h does not add up", where, be16(body, 24)));
      good = 1'b0;
    end
    if (be32(body, 26) != board_ip) begin
      report($sformatf("%s: source IPv4 address %08h, expected %08h", where, be32(body, 26), board_ip));
      good = 1'b0;
    end
    if (be16(body, 38) != ip_total - 20) begin
      report($sformatf("%s: UDP length %0d in an IPv4 payload of %0d", where, be16(body, 38), ip_total - 20));
      return;
    end
    if (be16(body, 40) != 0 || skew == "udp_checksum") begin
      logic [31:0] pseudo;
      pseudo = 32'(be16(body, 26)) + be16(body, 28) + be16(body, 30) + be16(body, 32) + 32'd17 + (ip_total - 20);
      if (sum16(body, 34, ip_total - 20, pseudo) != 16'hFFFF || skew == "udp_checksum") begin
        report($sformatf("%s: UDP checksum %04h does not add up", where, be16(body, 40)));
        good = 1'b0;
      end
    end
    if (!good) return;

    if (be32(body, 30) == readout_ip && be16(body, 36) == readout_port) begin
      readouts++;
      check_readout(body, ip_total, where);
    end else begin
      replies++;
      check_reply(body, where);
    end
  endfunction

  function automatic void check_arp(ref byte unsigned body [$], input string where);
    int id;
    forever begin
      if (arp_queue.size() == 0) begin
        report($sformatf("%s: ARP frame with no reply expected", where));
        return;
      end
      id = arp_queue[0];
      if (cut[id]) begin
        void'(arp_queue.pop_front());
        requests_lost++;
        continue;
      end
      if (compare_body(id, body, 1'b0) < 0) begin
        void'(arp_queue.pop_front());
        answered[id] = 1'b1;
        learn(be32(body, 38), be48(body, 0));
        passes++;
        return;
      end
      if (!exposed[id]) begin
        report($sformatf("%s: ARP reply differs from the one expected for frame %0d at byte %0d",
                         where, id, compare_body(id, body, 1'b0)));
        return;
      end
      void'(arp_queue.pop_front());
      requests_lost++;
    end
  endfunction

  // First byte that differs from the expected body, or -1
  function automatic int compare_body(int id, ref byte unsigned body [$], input bit ipv4);
    int base;
    base = body_start[id];
    if (body.size() != body_length[id]) return body.size() < body_length[id] ? body.size() : body_length[id];
    for (int i = 0; i < body_length[id]; i++) begin
      if (body[i] != body_bytes[base + i]) return i;
    end
    return -1;
  endfunction

  function automatic void check_reply(ref byte unsigned body [$], input string where);
    logic [31:0] reply_sequence;
    int id;
    if (be16(body, 34) != 16'(REQUEST_PORT)) begin
      report($sformatf("%s: reply from UDP port %0d", where, be16(body, 34)));
      return;
    end
    reply_sequence = be32(body, 42);
    if (!id_of_sequence.exists(reply_sequence)) begin
      report($sformatf("%s: reply with unknown reply_sequence number %08h", where, reply_sequence));
      return;
    end
    if (kind_of[id_of_sequence[reply_sequence]] != "reply") begin
      report($sformatf("%s: reply to frame %0d, which must be dropped (%s)", where, id_of_sequence[reply_sequence],
                       kind_of[id_of_sequence[reply_sequence]]));
      return;
    end
    forever begin
      if (reply_queue.size() == 0) begin
        report($sformatf("%s: reply %08h to frame %0d, with no reply outstanding", where, reply_sequence,
                         id_of_sequence[reply_sequence]));
        return;
      end
      id = reply_queue[0];
      if (sequence_of[id] == reply_sequence) break;
      if (!exposed[id] && !cut[id] && !(optional[id] && executed[id] == 0)) begin
        report($sformatf("%s: reply %08h to frame %0d, expected the reply to frame %0d (%08h) first",
                         where, reply_sequence, id_of_sequence[reply_sequence], id, sequence_of[id]));
        return;
      end
      void'(reply_queue.pop_front());
      if (exposed[id] || cut[id]) requests_lost++;
      else optional_lost++;
    end
    void'(reply_queue.pop_front());
    answered[id] = 1'b1;
    if (cut[id]) begin
      report($sformatf("%s: reply to frame %0d, which overlapped an eth_rx reset", where, id));
      return;
    end
    if (executed[id] != operation_count[id]) begin
      report($sformatf("%s: reply to frame %0d after %0d of its %0d operations", where, id, executed[id],
                       operation_count[id]));
      return;
    end
    begin
      int at;
      at = compare_body(id, body, 1'b1);
      if (at >= 0) begin
        if (at >= body.size() || at >= body_length[id])
          report($sformatf("%s: reply to frame %0d has %0d bytes, expected %0d", where, id, body.size(),
                           body_length[id]));
        else
          report($sformatf("%s: reply to frame %0d, byte %0d is %02h, expected %02h%s", where, id, at, body[at],
                           body_bytes[body_start[id] + at], describe_reply_byte(at)));
        return;
      end
    end
    learn(be32(body, 30), be48(body, 0));
    passes++;
  endfunction

  function automatic string describe_reply_byte(int at);
    if (at < 6) return " (destination address)";
    if (at < 14) return " (source address or type)";
    if (at < 34) return " (IPv4 header)";
    if (at < 42) return " (UDP header)";
    if (at < 46) return " (reply_sequence number)";
    if ((at - 46) % 8 < 4) return $sformatf(" (operation %0d status)", (at - 46) / 8);
    return $sformatf(" (operation %0d data)", (at - 46) / 8);
  endfunction

  function automatic void check_readout(ref byte unsigned body [$], input int ip_total, input string where);
    int index;
    int words;
    logic [31:0] counter;
    if (trace > 3)
      $display("%0t: readout %0d, counter %0d, words %016h %016h", $time, readouts, be32(body, 42),
               {be32(body, 46), be32(body, 50)}, {be32(body, 54), be32(body, 58)});
    forever begin
      if (readout_queue.size() == 0) begin
        report($sformatf("%s: readout datagram with no event taken", where));
        return;
      end
      index = readout_queue[0];
      words = readout_length[index];
      if (readout_matches(body, ip_total, index) && be32(body, 42) == 32'(readout_number[index])) break;
      if (!readout_exposed[index]) begin
        report($sformatf("%s: readout datagram %0d differs from the event taken: %s", where, readouts,
                         readout_difference(body, ip_total, index)));
        if (skew == "readout") skew_used = 1'b1;
        void'(readout_queue.pop_front());
        return;
      end
      void'(readout_queue.pop_front());
      events_lost++;
    end
    void'(readout_queue.pop_front());
    if (be16(body, 18) != 16'h0000 || be16(body, 20) != 16'h4000 || body[22] != 8'd64 || be16(body, 40) != 16'h0000) begin
      report($sformatf("%s: readout with identification %04h, flags %04h, TTL %0d, UDP checksum %04h", where,
                       be16(body, 18), be16(body, 20), body[22], be16(body, 40)));
      return;
    end
    if (be48(body, 0) != readout_destination_mac(readout_ip_of[index]) || be16(body, 34) != 16'(REQUEST_PORT)) begin
      report($sformatf("%s: readout to %012h from UDP port %0d, expected %012h and port %0d", where,
                       be48(body, 0), be16(body, 34), readout_destination_mac(readout_ip_of[index]),
                       REQUEST_PORT));
      return;
    end
    passes++;
  endfunction

  // The readout goes to the Ethernet address learned from the last reply sent to the readout address, and
  // to the broadcast address while none is learned.
  function automatic logic [47:0] readout_destination_mac(logic [31:0] ip);
    if (learned && learned_ip == ip) return learned_mac;
    return 48'hFFFF_FFFF_FFFF;
  endfunction

  function automatic void learn(logic [31:0] ip, logic [47:0] mac);
    if (ip != readout_ip) return;
    learned = 1'b1;
    learned_ip = ip;
    learned_mac = mac;
  endfunction

  function automatic bit readout_matches(ref byte unsigned body [$], input int ip_total, input int index);
    int words;
    words = readout_length[index];
    if (ip_total != 20 + 8 + 4 + 8 * words) return 1'b0;
    if (be32(body, 30) != readout_ip_of[index] || be16(body, 36) != readout_port_of[index]) return 1'b0;
    for (int w = 0; w < words; w++) begin
      logic [63:0] expected;
      expected = event_words[readout_start[index] + w];
      if (skew == "readout" && !skew_used && words == 48 && w == 3) expected ^= 64'h100;
      if ({be32(body, 46 + 8 * w), be32(body, 50 + 8 * w)} != expected) return 1'b0;
    end
    return 1'b1;
  endfunction

  function automatic string readout_difference(ref byte unsigned body [$], input int ip_total, input int index);
    int words;
    words = readout_length[index];
    if (ip_total != 20 + 8 + 4 + 8 * words)
      return $sformatf("IPv4 total length %0d, expected %0d for %0d words", ip_total, 32 + 8 * words, words);
    if (be32(body, 30) != readout_ip_of[index] || be16(body, 36) != readout_port_of[index])
      return $sformatf("sent to %08h port %0d, expected %08h port %0d", be32(body, 30), be16(body, 36),
                       readout_ip_of[index], readout_port_of[index]);
    if (be32(body, 42) != 32'(readout_number[index]))
      return $sformatf("event counter %0d, expected %0d", be32(body, 42), readout_number[index]);
    for (int w = 0; w < words; w++) begin
      logic [63:0] expected;
      expected = event_words[readout_start[index] + w];
      if (skew == "readout" && !skew_used && words == 48 && w == 3) expected ^= 64'h100;
      if ({be32(body, 46 + 8 * w), be32(body, 50 + 8 * w)} != expected)
        return $sformatf("word %0d is %016h, expected %016h", w, {be32(body, 46 + 8 * w), be32(body, 50 + 8 * w)},
                         expected);
    end
    return "no difference found";
  endfunction

  // synchronization points
  function automatic int outstanding(output string what);
    int count;
    count = 0;
    what = "";
    foreach (reply_queue[i])
      if (!exposed[reply_queue[i]] && !cut[reply_queue[i]] && !optional[reply_queue[i]]) begin
        if (count == 0) what = $sformatf("reply to frame %0d", reply_queue[i]);
        count++;
      end
    foreach (arp_queue[i])
      if (!exposed[arp_queue[i]] && !cut[arp_queue[i]]) begin
        if (count == 0) what = $sformatf("ARP reply to frame %0d", arp_queue[i]);
        count++;
      end
    foreach (readout_queue[i])
      if (!readout_exposed[readout_queue[i]]) begin
        if (count == 0) what = $sformatf("readout of event %0d", readout_queue[i]);
        count++;
      end
    if (event_queue.size() > 0) begin
      if (count == 0) what = $sformatf("%0d events not taken", event_queue.size());
      count += event_queue.size();
    end
    return count;
  endfunction

  task automatic synchronize(string label, int want_rx_bad, int want_dropped);
    longint deadline;
    string what;
    int left;
    int allowance;
    int want;
    int counted;

    deadline = longint'($time) + longint'(sync_timeout_us) * 1000000;
    while (outstanding(what) > 0 && longint'($time) < deadline) #(100000);

    // then until the bus and the transmitter have been quiet for a while
    while (longint'($time) - last_activity_ps < longint'(quiet_us) * 1000000 && longint'($time) < deadline)
      #(100000);
    left = outstanding(what);
    if (left > 0) report($sformatf("sync %s: %0d answers missing after %0d us, first %s", label, left,
                                   sync_timeout_us, what));

    // Exposed answers that never came are lost, and so are optional requests that ran nothing.
    foreach (reply_queue[i]) begin
      int id;
      id = reply_queue[i];
      if (exposed[id] || cut[id]) requests_lost++;
      else if (optional[id] && executed[id] == 0) optional_lost++;
      else if (optional[id])
        report($sformatf("sync %s: frame %0d unanswered after %0d of its %0d operations", label, id, executed[id],
                         operation_count[id]));
    end
    foreach (arp_queue[i]) requests_lost++;
    foreach (readout_queue[i]) events_lost++;
    reply_queue.delete();
    arp_queue.delete();
    readout_queue.delete();
    operation_queue.delete();
    operation_index.delete();

    // Every dropped frame and every optional request that was not answered counts exactly once, as
    // rx_frame_bad or request_dropped. A frame cut by a reset may count once more.
    settle_drops();
    allowance = frames_cut + requests_exposed;
    want = want_rx_bad + want_dropped - want_at_last_sync + optional_lost + (skew == "count" ? 1 : 0);
    counted = rx_bad_count + dropped_count - counted_at_last_sync;
    if (counted < want || counted > want + allowance)
      report($sformatf("sync %s: %0d frames counted (rx_frame_bad %0d, request_dropped %0d), expected %0d%s", label,
                       counted, rx_bad_count - rx_bad_base, dropped_count - dropped_base, want,
                       allowance > 0 ? $sformatf(" to %0d", want + allowance) : ""));
    else passes++;
    counted_at_last_sync = rx_bad_count + dropped_count;
    want_at_last_sync = want_rx_bad + want_dropped;
    rx_bad_base = rx_bad_count;
    dropped_base = dropped_count;
    optional_lost_total += optional_lost;
    optional_lost = 0;
    frames_cut = 0;
    requests_exposed = 0;
    $display("sync %s at %0d us: %0d bus operations, %0d replies, %0d ARP replies, %0d readouts, %0d lost at resets, %0d requests dropped for room",
             label, $time / 1000000, bus_operations, replies, arp_replies, readouts, requests_lost + events_lost,
             optional_lost_total);
  endtask

  // stimulus
  task automatic run_stimulus(string path);
    int fd;
    int code;
    string command;
    fd = $fopen(path, "r");
    if (fd == 0) $fatal(1, "cannot open stimulus file %s", path);
    forever begin
      code = $fscanf(fd, "%s", command);
      if (code != 1) $fatal(1, "%s: stimulus ends without 'end'", path);
      if (command == "end") break;
      case (command)
        "frame": begin
          int id;
          int gap;
          int error_at;
          int count;
          byte unsigned frame [$];
          code = $fscanf(fd, "%d %d %d %d", id, gap, error_at, count);
          if (code != 4) $fatal(1, "%s: bad frame command", path);
          if (!kind_of.exists(id)) $fatal(1, "%s: frame %0d has no expected entry", path, id);
          for (int i = 0; i < count; i++) begin
            logic [7:0] b;
            code = $fscanf(fd, "%h", b);
            if (code != 1) $fatal(1, "%s: frame %0d, bad byte %0d", path, id, i);
            frame.push_back(b);
          end
          send_frame(id, gap, error_at, frame);
        end
        "event": begin
          event_t e;
          code = $fscanf(fd, "%d %d %d %d", e.id, e.stall, e.long_stall_at, e.length);
          if (code != 4) $fatal(1, "%s: bad event command", path);
          e.start = event_words.size();
          for (int i = 0; i < e.length; i++) begin
            logic [63:0] w;
            code = $fscanf(fd, "%h", w);
            if (code != 1) $fatal(1, "%s: event %0d, bad word %0d", path, e.id, i);
            event_words.push_back(w);
          end
          event_queue.push_back(e);
        end
        "reset": begin
          string name;
          int delay;
          int cycles;
          int domain;
          code = $fscanf(fd, "%s %d %d", name, delay, cycles);
          if (code != 3) $fatal(1, "%s: bad reset command", path);
          domain = name == "rx" ? RX : name == "tx" ? TX : name == "ctrl" ? CTRL : -1;
          if (domain < 0) $fatal(1, "%s: unknown domain %s", path, name);
          fork
            apply_reset(domain, delay, cycles);
          join_none
          #(1);
        end
        "first": begin
          string name;
          int lead;
          int domain;
          code = $fscanf(fd, "%s %d", name, lead);
          if (code != 2) $fatal(1, "%s: bad first command", path);
          domain = name == "rx" ? RX : name == "tx" ? TX : CTRL;
          if (pending_release_ps[domain] < longint'($time) + longint'(lead) * 1000)
            report($sformatf("bench: %s reset released at %0t, before the request planned for its first cycle",
                             domain_name(domain), pending_release_ps[domain]));
          wait_until_ps(pending_release_ps[domain] - longint'(lead) * 1000);
        end
        "regport": begin
          int write;
          int address;
          logic [31:0] data;
          int status;
          logic [31:0] value;
          code = $fscanf(fd, "%d %d %h %d %h", write, address, data, status, value);
          if (code != 5) $fatal(1, "%s: bad regport command", path);
          // The access in the first cycle after an eth_tx reset runs beside the request frame.
          if (pending_release_ps[TX] > longint'($time)) begin
            fork
              direct_access(write != 0, 3'(address), data, 3'(status), value);
            join_none
            #(1);
          end else begin
            direct_access(write != 0, 3'(address), data, 3'(status), value);
          end
        end
        "await": begin
          int id;
          longint deadline;
          code = $fscanf(fd, "%d", id);
          if (code != 1 || !kind_of.exists(id)) $fatal(1, "%s: bad await command", path);
          deadline = longint'($time) + longint'(await_timeout_us) * 1000000;
          while (!answered[id] && !exposed[id] && longint'($time) < deadline) #(50000);
          if (!answered[id] && !exposed[id])
            report($sformatf("no answer to frame %0d within %0d us", id, await_timeout_us));
          #(2000000);
          settle_drops();
        end
        "wait": begin
          int nanoseconds;
          code = $fscanf(fd, "%d", nanoseconds);
          #(longint'(nanoseconds) * 1000);
        end
        "sync": begin
          string label;
          int want_rx_bad;
          int want_dropped;
          code = $fscanf(fd, "%s %d %d", label, want_rx_bad, want_dropped);
          if (code != 3) $fatal(1, "%s: bad sync command", path);
          wait (!port_busy);
          synchronize(label, want_rx_bad, want_dropped);
        end
        default: $fatal(1, "%s: unknown command %s", path, command);
      endcase
    end
    $fclose(fd);
  endtask

  initial begin
    if (!$value$plusargs("stimulus=%s", stimulus_path)) $fatal(1, "+stimulus=FILE is required");
    if (!$value$plusargs("expected=%s", expected_path)) $fatal(1, "+expected=FILE is required");
    void'($value$plusargs("skew=%s", skew));
    void'($value$plusargs("max_report=%d", max_report));
    void'($value$plusargs("stop_after=%d", stop_after));
    void'($value$plusargs("sync_timeout_us=%d", sync_timeout_us));
    void'($value$plusargs("bus_delay_max=%d", bus_delay_max));
    void'($value$plusargs("trace=%d", trace));
    load_expected(expected_path);
    if (trace > 0) $display("%0d expected entries loaded", kind_of.num());

    wait (!(|reset_rx) && !(|reset_tx) && !(|reset_ctrl));
    run_stimulus(stimulus_path);

    $display("frames sent %0d, frames seen %0d (%0d cut by a reset), replies %0d, ARP replies %0d, readouts %0d",
             start_ps.num(), frames_seen, frames_cut_tx, replies, arp_replies, readouts);
    $display("bus operations %0d (%0d forwarded), status 0/1/2/3: %0d/%0d/%0d/%0d, direct register accesses %0d",
             bus_operations, bus_forwarded, bus_status_count[0], bus_status_count[1], bus_status_count[2],
             bus_status_count[3], port_accesses);
    $display("events taken %0d, restarted after a reset %0d, lost %0d; requests lost at a reset %0d, dropped for room %0d, run again after a ctrl reset %0d",
             events_taken, events_restarted, events_lost, requests_lost, optional_lost_total, restarts);
    $display("resets: eth_rx %0d, eth_tx %0d, ctrl %0d; rx_frame_bad %0d, request_dropped %0d",
             reset_count[RX], reset_count[TX], reset_count[CTRL], rx_bad_count, dropped_count);
    if (corrected_pulses != 0 || uncorrectable_pulses != 0)
      report($sformatf("RAM correction pulses %0d, uncorrectable %0d, expected none", corrected_pulses,
                       uncorrectable_pulses));
    $display("simulated %0d us", $time / 1000000);
    $display("%0d passed, %0d failed", passes, failures);
    if (failures > 0) $fatal(1, "%0d failures", failures);
    $finish;
  end

endmodule
