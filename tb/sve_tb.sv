// Nabeul-SVE top-level testbench

`timescale 1ns / 1ps

module sve_tb;

  import sve_pkg::*;
  import sve_tb_pkg::*;

  localparam int CASE_WORDS = 1 << 18;
  localparam int MAX_DESCRIPTORS = 1 << 17;
  localparam int FIFO_DEPTH = 8;
  localparam logic [31:0] WINDOW_LENGTH_RESET = 32'd1 << 20;

  // A descriptor sent this many cycles before a sweep step was issued before
  // it, and one sent this many cycles after it was issued after it. The
  // margins cover the reset synchronizer, both edge registers, a full input
  // FIFO and the stages between issue and the step's read.
  localparam int LAG_EARLY = 56;
  localparam int LAG_LATE = 24;

  // the first step after a window_length write, against the write's span
  localparam int RESTART_EARLY = 16;
  localparam int RESTART_LATE = 48;

  // outputs may still move for this many edges after a reset is asserted
  localparam int CORE_RESET_SETTLE = 8;
  localparam int RING_RESET_SETTLE = 4;

  localparam int RESPONSE_TIMEOUT = 600;
  localparam int IGNORE_WAIT = 80;
  localparam int PASS_LATENCY = 2;
  localparam int PASS_LATENCY_MAX = 2 + 12 + 1;

  // Ring resets that cut a request during the core side's hold-off, from 3
  // to 5 ring cycles after its first byte, over the nine core phases of a
  // ring cycle
  localparam int HOLD_CUT_PHASES = 9;
  localparam int HOLD_CUT_FIRST = 3;
  localparam int HOLD_CUT_LAST = 5;
  localparam int HOLD_CUT_SETTLE = 24;

  // north stream modes
  localparam int READY_ALWAYS = 0;
  localparam int READY_RANDOM = 1;
  localparam int READY_ALTERNATE = 2;

  // ---------------------------------------------------------------------------
  // Ports

  logic core_clk = 1'b0;
  logic ring_clk = 1'b0;
  logic core_rst_n = 1'b1;
  logic ring_rst_n = 1'b1;
  logic [PORTS-1:0] desc_valid = '0;
  logic [PORTS*128-1:0] desc_data = '0;
  logic [PORTS-1:0] desc_credit;
  logic rpt_valid;
  logic [127:0] rpt_data;
  logic rpt_ready = 1'b1;
  logic [7:0] ring_in_data = '0;
  logic ring_in_frame = 1'b0;
  logic [7:0] ring_out_data;
  logic ring_out_frame;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [8:0] scan_in = '0;
  logic [8:0] scan_out;

  sve_top dut (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .desc_valid     (desc_valid),
    .desc_data      (desc_data),
    .desc_credit    (desc_credit),
    .rpt_valid      (rpt_valid),
    .rpt_data       (rpt_data),
    .rpt_ready      (rpt_ready),
    .ring_in_data   (ring_in_data),
    .ring_in_frame  (ring_in_frame),
    .ring_out_data  (ring_out_data),
    .ring_out_frame (ring_out_frame),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // ---------------------------------------------------------------------------
  // Clocks

  real period_ns = 1.111;

  // Split the period into two halves on the 1 ps grid, so that their sum is exact
  initial begin
    real low_ns;
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 1.111;
    end
    low_ns = $floor(period_ns * 500.0) / 1000.0;
    forever begin
      #(low_ns);
      core_clk = 1'b1;
      #(period_ns - low_ns);
      core_clk = 1'b0;
    end
  end

  // start the ring clock off the core grid
  initial begin
    #0.37;
    forever begin
      #5.0;
      ring_clk = ~ring_clk;
    end
  end

  // Loop bounds are variables, which keeps Verilator from unrolling the loops
  int port_total = PORTS;
  int service_total = SERVICES;
  int case_words = CASE_WORDS;
  int history_total = 64;

  // ---------------------------------------------------------------------------
  // Reporting

  int errors = 0;
  string test_name = "";

  function automatic void fail(string message);
    errors++;
    if (errors <= 40) begin
      $display("ERROR [%0t] %s", $realtime, message);
    end
  endfunction

  function automatic void note(string message);
    $display("[%0t] %s", $realtime, message);
  endfunction

  // ---------------------------------------------------------------------------
  // Case data

  logic [255:0] case_mem [CASE_WORDS];
  int case_services = 0;
  logic [31:0] case_window_length = '0;
  logic [31:0] case_age_period = '0;
  int segment_total = 0;
  int config_total = 0;
  int descriptor_total = 0;
  int ring_total = 0;
  int readback_total = 0;
  int final_sweeps = 2;
  int config_base = 0;
  int segment_base = 0;
  int descriptor_base = 0;
  int ring_base = 0;
  int readback_base = 0;

  function automatic logic [255:0] descriptor_entry(int index);
    return case_mem[descriptor_base + index];
  endfunction

  function automatic logic [255:0] segment_flags(int segment);
    return case_mem[segment_base + 3 * segment];
  endfunction

  function automatic int segment_start(int segment, int port);
    logic [255:0] ranges;
    ranges = case_mem[segment_base + 3 * segment + 1 + port / 4];
    return int'(ranges[64 * (port % 4) +: 32]);
  endfunction

  function automatic int segment_count(int segment, int port);
    logic [255:0] ranges;
    ranges = case_mem[segment_base + 3 * segment + 1 + port / 4];
    return int'(ranges[64 * (port % 4) + 32 +: 32]);
  endfunction

  // ---------------------------------------------------------------------------
  // Core time, resets and state

  longint cycle = 0;
  longint release_cycle = 0;
  bit core_held = 1'b0;
  bit core_released_once = 1'b0;
  int core_low_edges = 0;
  int core_releases = 0;
  int core_reset_request = 0;
  int core_reset_left = 0;
  bit core_deassert_pending = 1'b0;
  realtime core_deassert_time = 0.0;
  realtime core_fall_time = 0.0;
  realtime core_rise_time = 0.0;
  bit garbage_in_reset = 1'b0;

  function automatic longint now();
    return cycle - release_cycle;
  endfunction

  // sender
  int credits [PORTS];
  int send_next [PORTS];
  int send_stop [PORTS];
  int pace_gap = 0;
  int pace_wait [PORTS];
  bit sending = 1'b0;
  longint sent_at [MAX_DESCRIPTORS];
  int red_sent [PORTS];
  int rejected_sent [PORTS];
  int segment_sent [PORTS];
  longint rate_first [PORTS];
  longint rate_last [PORTS];
  int descriptors_sent = 0;
  int readbacks_issued [PORTS];
  int readbacks_at_arm [PORTS];

  // one descriptor outside the scoreboard, sent with the port's next credit
  bit probe_pending [PORTS];
  logic [127:0] probe_data [PORTS];

  // the one service of a segment's descriptors on a port (-1 none yet, -2 several),
  // and the spans of statistics reads on that port
  int segment_service [PORTS];
  int read_service [PORTS][$];
  longint read_low [PORTS][$];
  longint read_high [PORTS][$];

  // scoreboard
  int unsigned service_queue [PORTS][SERVICES][$];
  int candidates [PORTS][SERVICES][$];
  int previous_candidates [PORTS][SERVICES][$];
  longint step_time [PORTS][SERVICES];
  int first_metered [PORTS][SERVICES];
  int next_service [PORTS];
  int next_window [PORTS];
  longint last_step [PORTS];
  longint last_step_zero [PORTS];
  longint restart_low [PORTS];
  longint restart_high [PORTS];
  int completed_sweeps [PORTS];
  int sweeps_done = 0;
  int records_checked = 0;
  pending_read_t pending_reads [$];
  int statistics_reads = 0;

  // configuration as last written, and as before the last write
  logic [63:0] profile_now [PORTS][SERVICES];
  logic [63:0] thresholds_now [PORTS][SERVICES];
  bit provisioned_now [PORTS][SERVICES];
  bit thresholds_known [PORTS][SERVICES];
  logic [63:0] profile_before [PORTS][SERVICES];
  logic [63:0] thresholds_before [PORTS][SERVICES];
  bit provisioned_before [PORTS][SERVICES];
  longint change_low [PORTS][SERVICES];
  longint change_high [PORTS][SERVICES];

  // window lengths
  localparam longint NEVER = 64'h7fff_ffff_ffff_ffff;
  logic [31:0] window_length_now = WINDOW_LENGTH_RESET;
  longint window_regular_after = NEVER;
  longint host_steady_after = 0;
  // Service 0 steps right after each boundary. With traffic its step can wait
  // for a descriptor of the same service to ride with, for the same-service
  // spacing and for a read-back, so its window length moves by a few cycles.
  localparam int FIRST_STEP_TOLERANCE = 8;
  int first_step_tolerance = FIRST_STEP_TOLERANCE;

  // north stream
  int ready_mode = READY_ALWAYS;
  int ready_percent = 60;
  longint stall_until = 0;
  bit previous_valid = 1'b0;
  bit previous_ready = 1'b0;
  logic [127:0] previous_data = '0;
  int records_total = 0;

  initial begin
    for (int port = 0; port < port_total; port++) begin
      credits[port] = 0;
      probe_pending[port] = 1'b0;
      probe_data[port] = '0;
      readbacks_issued[port] = 0;
      readbacks_at_arm[port] = 0;
      segment_service[port] = -1;
      send_next[port] = 0;
      send_stop[port] = 0;
      pace_wait[port] = 0;
      red_sent[port] = 0;
      rejected_sent[port] = 0;
      segment_sent[port] = 0;
      rate_first[port] = 0;
      rate_last[port] = 0;
      next_service[port] = 0;
      next_window[port] = 0;
      last_step[port] = 0;
      last_step_zero[port] = 0;
      restart_low[port] = NEVER;
      restart_high[port] = NEVER;
      completed_sweeps[port] = 0;
      for (int service = 0; service < service_total; service++) begin
        profile_now[port][service] = '0;
        thresholds_now[port][service] = '0;
        thresholds_known[port][service] = 1'b0;
        provisioned_now[port][service] = 1'b0;
        profile_before[port][service] = '0;
        thresholds_before[port][service] = '0;
        provisioned_before[port][service] = 1'b0;
        change_low[port][service] = -1;
        change_high[port][service] = -1;
        step_time[port][service] = 0;
        first_metered[port][service] = -1;
        candidates[port][service].delete();
        candidates[port][service].push_back(0);
      end
    end
  end

  // Restart the scoreboard when the core leaves reset
  function automatic void restart_scoreboard();
    for (int port = 0; port < port_total; port++) begin
      credits[port] = 0;
      red_sent[port] = 0;
      rejected_sent[port] = 0;
      next_service[port] = 0;
      next_window[port] = 0;
      last_step[port] = 0;
      last_step_zero[port] = 0;
      restart_low[port] = NEVER;
      completed_sweeps[port] = 0;
      for (int service = 0; service < service_total; service++) begin
        service_queue[port][service].delete();
        previous_candidates[port][service].delete();
        candidates[port][service].delete();
        candidates[port][service].push_back(0);
        step_time[port][service] = 0;
        first_metered[port][service] = -1;
        provisioned_now[port][service] = 1'b0;
        provisioned_before[port][service] = 1'b0;
        profile_before[port][service] = profile_now[port][service];
        thresholds_before[port][service] = thresholds_now[port][service];
        change_low[port][service] = -1;
        change_high[port][service] = -1;
      end
    end
    sweeps_done = 0;
    pending_reads.delete();
    window_length_now = WINDOW_LENGTH_RESET;
    window_regular_after = NEVER;
    host_steady_after = 0;
    previous_valid = 1'b0;
  endfunction

  // ---------------------------------------------------------------------------
  // Scoreboard functions

  // first position of a service's descriptors sent at or after time_point
  function automatic int position_at(int port, int service, longint time_point);
    int low;
    int high;
    int middle;
    low = 0;
    high = service_queue[port][service].size();
    while (low < high) begin
      middle = (low + high) / 2;
      if (sent_at[service_queue[port][service][middle]] < time_point) begin
        low = middle + 1;
      end else begin
        high = middle;
      end
    end
    return low;
  endfunction

  function automatic logic [255:0] queue_entry(int port, int service, int position);
    return descriptor_entry(int'(service_queue[port][service][position]));
  endfunction

  function automatic bit fresh_at(int port, int service, int position);
    return first_metered[port][service] < 0 || first_metered[port][service] >= position;
  endfunction

  // expected sequence number after the last metered descriptor before position
  function automatic logic [31:0] sequence_before(int port, int service, int position);
    logic [255:0] entry;
    for (int index = position - 1; index >= 0; index--) begin
      entry = queue_entry(port, service, index);
      if (outcome_class(entry) != OUTCOME_REJECTED) begin
        return entry[255:224];
      end
    end
    return '0;
  endfunction

  function automatic bit change_near(int port, int service, longint time_point);
    return change_low[port][service] >= 0 && time_point + LAG_EARLY >= change_low[port][service]
           && time_point - LAG_LATE <= change_high[port][service];
  endfunction

  function automatic string record_text(logic [127:0] data);
    return $sformatf("port %0d service %0d window %0d length %0d green %0d lost %0d reordered %0d pass %b%b%b%b active %0d saturated %b%b fresh %0d",
                     data[127:125], data[7:0], data[23:8], data[55:24], data[84:56], data[106:85],
                     data[116:107], data[117], data[118], data[119], data[120], data[121],
                     data[122], data[123], data[124]);
  endfunction

  // Whether a read-back value fits a window start among starts and a read
  // point among the descriptors sent between time_low and time_high
  function automatic bit read_matches(pending_read_t read, int starts [$]);
    int port;
    int service;
    int low;
    int high;
    int position;
    statistics_t statistics;
    logic [63:0] expected;
    port = int'(read.port);
    service = int'(read.service);
    low = position_at(port, service, longint'(read.time_low));
    high = position_at(port, service, longint'(read.time_high) + 1);
    foreach (starts[index]) begin
      if (starts[index] > high) begin
        continue;
      end
      statistics = start_values();
      position = starts[index];
      while (position < low) begin
        statistics = accumulate(statistics, queue_entry(port, service, position));
        position++;
      end
      forever begin
        if (fresh_at(port, service, position)) begin
          expected = table_word(start_values(), int'(read.table_number), '0);
        end else begin
          expected = table_word(statistics, int'(read.table_number),
                                sequence_before(port, service, position));
        end
        if (expected == read.data) begin
          return 1'b1;
        end
        if (position >= high) begin
          break;
        end
        statistics = accumulate(statistics, queue_entry(port, service, position));
        position++;
      end
    end
    return 1'b0;
  endfunction

  function automatic void judge_read(pending_read_t read, int starts [$]);
    statistics_reads++;
    if (!read_matches(read, starts)) begin
      fail($sformatf("port %0d service %0d table %0d read back %h, which no window start and read point gives",
                     read.port, read.service, read.table_number, read.data));
      fail($sformatf("  window starts %p, read between descriptors %0d and %0d of %0d sent", starts,
                     position_at(int'(read.port), int'(read.service), longint'(read.time_low)),
                     position_at(int'(read.port), int'(read.service), longint'(read.time_high) + 1),
                     service_queue[read.port][read.service].size()));
    end
  endfunction

  function automatic void check_length(int port, int service, int window, logic [31:0] length,
                                       longint window_start);
    longint spread;
    spread = 8 * SERVICES + 64;
    if (window_start < window_regular_after || window_start < host_steady_after
        || window_length_now == 0) begin
      return;
    end
    if (service == 0) begin
      if (longint'(length) > longint'(window_length_now) + first_step_tolerance
          || longint'(length) + first_step_tolerance < longint'(window_length_now)) begin
        fail($sformatf("port %0d window %0d of service 0 is %0d cycles long, window_length is %0d",
                       port, window, length, window_length_now));
      end
    end else if (longint'(length) > longint'(window_length_now) + spread
                 || longint'(length) + spread < longint'(window_length_now)) begin
      fail($sformatf("port %0d window %0d of service %0d is %0d cycles long, window_length is %0d",
                     port, window, service, length, window_length_now));
    end
  endfunction

  // Check one north record against the scoreboard
  function automatic void check_record(logic [127:0] data);
    int port;
    int service;
    int window;
    logic [31:0] length;
    longint step;
    int low;
    int high;
    int position;
    int window_ends [$];
    int old_starts [$];
    int all_starts [$];
    statistics_t statistics;
    logic [124:0] expected;
    logic [124:0] shown;
    bit two_configs;
    bit active;
    pending_read_t keep [$];

    port = int'(data[127:125]);
    service = int'(data[7:0]);
    window = int'(data[23:8]);
    length = data[55:24];
    records_checked++;
    shown = '0;

    if (service >= SERVICES) begin
      fail($sformatf("record for service %0d: %s", service, record_text(data)));
      return;
    end
    if (service != next_service[port] || window != (next_window[port] & 16'hffff)) begin
      fail($sformatf("port %0d sent service %0d window %0d, expected service %0d window %0d",
                     port, service, window, next_service[port], next_window[port]));
      next_service[port] = service;
      next_window[port] = window;
    end

    // place the sweep step in time
    step = step_time[port][service] + longint'(length);
    if (step > now()) begin
      fail($sformatf("port %0d service %0d window %0d: length %0d puts the step after the record left",
                     port, service, window, length));
    end
    if ((service > 0 || window > 0) && step <= last_step[port]) begin
      fail($sformatf("port %0d service %0d window %0d: step at %0d is not after the previous at %0d",
                     port, service, window, step, last_step[port]));
    end
    check_length(port, service, window, length, step_time[port][service]);
    if (service == 0) begin
      if (restart_low[port] != NEVER) begin
        if (step < restart_low[port] || step > restart_high[port]) begin
          fail($sformatf("port %0d: first boundary after a window_length write at step %0d, expected %0d to %0d",
                         port, step, restart_low[port] + RESTART_EARLY, restart_high[port] - RESTART_LATE));
        end
        restart_low[port] = NEVER;
      end
      last_step_zero[port] = step;
    end

    // find the window ends that reproduce the record
    low = position_at(port, service, step - LAG_EARLY);
    high = position_at(port, service, step + LAG_LATE + 1);
    two_configs = change_near(port, service, step);
    foreach (candidates[port][service][index]) begin
      int start;
      start = candidates[port][service][index];
      if (start > high) begin
        continue;
      end
      statistics = start_values();
      position = start;
      while (position < low) begin
        statistics = accumulate(statistics, queue_entry(port, service, position));
        position++;
      end
      forever begin
        for (int version = 0; version < (two_configs ? 2 : 1); version++) begin
          logic [63:0] profile;
          logic [63:0] thresholds;
          bit provisioned;
          profile = version == 0 ? profile_now[port][service] : profile_before[port][service];
          thresholds = version == 0 ? thresholds_now[port][service] : thresholds_before[port][service];
          provisioned = version == 0 ? provisioned_now[port][service] : provisioned_before[port][service];
          active = provisioned && profile[62];
          expected = expected_record(statistics, thresholds, active, fresh_at(port, service, position),
                                     8'(service), 16'(window), length);
          // pass bits are not judged where the thresholds were never written
          if (!thresholds_known[port][service]) begin
            expected[120:117] = data[120:117];
          end
          if (expected[124:56] == data[124:56]) begin
            if (window_ends.size() == 0 || window_ends[window_ends.size() - 1] != position) begin
              window_ends.push_back(position);
            end
          end
          if (version == 0) begin
            shown = expected;
          end
        end
        if (position >= high) begin
          break;
        end
        statistics = accumulate(statistics, queue_entry(port, service, position));
        position++;
      end
    end

    if (window_ends.size() == 0) begin
      fail($sformatf("record does not match the model: %s", record_text(data)));
      fail($sformatf("  model, last window end tried: %s (ends %0d to %0d of %0d sent, first start %0d)",
                     record_text({data[127:125], shown}), low, high,
                     service_queue[port][service].size(), candidates[port][service][0]));
      for (int index = low; index <= high && index < low + 512; index++) begin
        window_ends.push_back(index);
      end
    end

    // settle pending read-backs of this service
    old_starts = candidates[port][service];
    previous_candidates[port][service] = old_starts;
    candidates[port][service].delete();
    foreach (window_ends[index]) begin
      candidates[port][service].push_back(window_ends[index]);
    end
    all_starts = old_starts;
    foreach (window_ends[index]) begin
      all_starts.push_back(window_ends[index]);
    end
    foreach (pending_reads[index]) begin
      pending_read_t read;
      read = pending_reads[index];
      if (int'(read.port) != port || int'(read.service) != service) begin
        keep.push_back(read);
      end else if (step > longint'(read.time_high) + LAG_LATE) begin
        judge_read(read, old_starts);
      end else if (step + LAG_EARLY < longint'(read.time_low)) begin
        keep.push_back(read);
      end else begin
        judge_read(read, all_starts);
      end
    end
    pending_reads = keep;

    step_time[port][service] = step;
    last_step[port] = step;
    next_service[port] = service + 1;
    if (next_service[port] == SERVICES) begin
      int fewest;
      next_service[port] = 0;
      next_window[port] = next_window[port] + 1;
      completed_sweeps[port]++;
      fewest = completed_sweeps[0];
      for (int other = 1; other < port_total; other++) begin
        if (completed_sweeps[other] < fewest) begin
          fewest = completed_sweeps[other];
        end
      end
      sweeps_done = fewest;
    end
  endfunction

  // ---------------------------------------------------------------------------
  // Core edge: resets, north stream and descriptor sender

  function automatic void north_step();
    bit transfer;
    bit ready_next;
    transfer = rpt_valid === 1'b1 && rpt_ready;

    if (core_held) begin
      if (core_low_edges > CORE_RESET_SETTLE && rpt_valid === 1'b1) begin
        fail("rpt_valid is high during core reset");
      end
    end else if (core_released_once) begin
      if (previous_valid && !previous_ready) begin
        if (rpt_valid !== 1'b1) begin
          fail("rpt_valid fell before the record was taken");
        end else if (rpt_data !== previous_data) begin
          fail($sformatf("rpt_data changed while rpt_ready was low: %h to %h", previous_data, rpt_data));
        end
      end
    end
    if (transfer && core_released_once) begin
      records_total++;
      check_record(rpt_data);
    end
    previous_valid = rpt_valid === 1'b1 && !core_held;
    previous_ready = rpt_ready;
    previous_data = rpt_data;

    case (ready_mode)
      READY_RANDOM: ready_next = $urandom_range(99) < ready_percent;
      READY_ALTERNATE: ready_next = transfer ? 1'b0 : ($urandom_range(3) != 0);
      default: ready_next = 1'b1;
    endcase
    if (cycle < stall_until) begin
      ready_next = 1'b0;
    end
    rpt_ready <= ready_next;
  endfunction

  function automatic void sender_step();
    logic [PORTS-1:0] valid_next;
    logic [PORTS*128-1:0] data_next;
    valid_next = '0;
    data_next = desc_data;
    for (int port = 0; port < port_total; port++) begin
      if (core_held) begin
        credits[port] = 0;
        if (core_low_edges > CORE_RESET_SETTLE && desc_credit[port] === 1'b1) begin
          fail($sformatf("desc_credit[%0d] pulses during core reset", port));
        end
        if (garbage_in_reset && $urandom_range(1) == 1) begin
          valid_next[port] = 1'b1;
          data_next[128 * port +: 128] = {$urandom, $urandom, $urandom, $urandom};
        end
        continue;
      end
      if (!core_released_once) begin
        continue;
      end
      if (desc_credit[port] === 1'b1) begin
        credits[port]++;
        if (credits[port] > FIFO_DEPTH) begin
          fail($sformatf("port %0d returned more credits than its FIFO has entries", port));
        end
      end
      if (probe_pending[port] && credits[port] > 0) begin
        valid_next[port] = 1'b1;
        data_next[128 * port +: 128] = probe_data[port];
        credits[port]--;
        probe_pending[port] = 1'b0;
        continue;
      end
      if (sending && credits[port] > 0 && send_next[port] < send_stop[port]) begin
        if (pace_wait[port] > 0) begin
          pace_wait[port]--;
        end else begin
          logic [255:0] entry;
          int index;
          int service;
          index = send_next[port];
          entry = descriptor_entry(index);
          valid_next[port] = 1'b1;
          data_next[128 * port +: 128] = entry[127:0];
          credits[port]--;
          send_next[port]++;
          pace_wait[port] = pace_gap;
          sent_at[index] = now() + 1;
          service = int'(entry[7:0]);
          if (segment_service[port] == -1) begin
            segment_service[port] = service;
          end else if (segment_service[port] != service) begin
            segment_service[port] = -2;
          end
          if (service < SERVICES) begin
            if (first_metered[port][service] < 0 && outcome_class(entry) != OUTCOME_REJECTED) begin
              first_metered[port][service] = service_queue[port][service].size();
            end
            service_queue[port][service].push_back(index);
          end
          if (outcome_class(entry) == OUTCOME_RED) begin
            red_sent[port]++;
          end
          if (outcome_class(entry) == OUTCOME_REJECTED) begin
            rejected_sent[port]++;
          end
          segment_sent[port]++;
          descriptors_sent++;
          if (segment_sent[port] == 17) begin
            rate_first[port] = cycle + 1;
          end
          rate_last[port] = cycle + 1;
        end
      end
    end
    desc_valid <= valid_next;
    desc_data <= data_next;
  endfunction

  always @(posedge core_clk) begin
    cycle = cycle + 1;

    // drive requested core resets
    if (core_reset_request > 0) begin
      core_rst_n <= 1'b0;
      core_reset_left = core_reset_request;
      core_reset_request = 0;
      core_deassert_pending = 1'b1;
      core_deassert_time = $realtime + core_reset_left * period_ns;
      core_fall_time = $realtime;
    end else if (core_reset_left > 0) begin
      core_reset_left--;
      if (core_reset_left <= 2) begin
        garbage_in_reset = 1'b0;
      end
      if (core_reset_left == 0) begin
        core_rst_n <= 1'b1;
        core_rise_time = $realtime;
      end
    end

    if (core_rst_n !== 1'b1) begin
      if (!core_held) begin
        core_low_edges = 0;
      end
      core_held = 1'b1;
      core_low_edges++;
    end else if (core_held) begin
      core_held = 1'b0;
      core_released_once = 1'b1;
      core_deassert_pending = 1'b0;
      release_cycle = cycle;
      core_releases++;
      restart_scoreboard();
    end
    north_step();
    sender_step();
  end

  // ---------------------------------------------------------------------------
  // Ring station driver and monitor

  localparam logic [7:0] REQUESTER_BASE = 8'h20;

  longint ring_cycle = 0;
  longint core_rise_ring = 0;
  bit core_high_at_ring = 1'b1;
  bit ring_held = 1'b0;
  bit ring_released_once = 1'b0;
  int ring_low_edges = 0;
  int ring_releases = 0;
  int ring_assertions = 0;
  int request_assertions = 0;
  int ring_reset_request = 0;
  int ring_reset_left = 0;
  bit ring_deasserting = 1'b0;
  bit ring_releasing = 1'b0;
  bit drive_during_reset = 1'b0;

  // frames waiting to be driven; a gate of 1 puts the first byte in the first
  // cycle after ring_rst_n is sampled high, 2 in the first ring cycle after a
  // core reset ends
  byte unsigned send_bytes [$];
  int send_lengths [$];
  int send_gaps [$];
  bit send_is_request [$];
  bit send_awaits [$];
  int send_gates [$];
  int driving_left = 0;
  int idle_edges = 8;
  bit driving_request = 1'b0;
  longint request_start_core = 0;
  longint request_end_ring = 0;
  realtime request_end_time = 0.0;
  event request_last_byte;
  int requests_started = 0;
  bit passthrough_on = 1'b0;

  // pass-through frames expected on the output
  byte unsigned expect_bytes [$];
  int expect_lengths [$];
  longint expect_starts [$];
  int frames_passed = 0;

  // output assembly
  bit out_active = 1'b0;
  longint out_start = 0;
  byte unsigned out_bytes [$];
  bit out_history [64];
  longint response_starts [$];
  longint last_response_start = 0;
  realtime out_start_time = 0.0;
  realtime last_response_time = 0.0;

  // responses
  byte unsigned response_bytes [$];
  longint response_end_core = 0;
  int responses_seen = 0;
  bit request_outstanding = 1'b0;

  initial begin
    for (int index = 0; index < history_total; index++) begin
      out_history[index] = 1'b0;
    end
  end

  // A request frame that awaits a response marks it outstanding when it starts
  function automatic void queue_frame(byte unsigned frame [$], int gap, bit is_request, int gate,
                                      bit awaits);
    foreach (frame[index]) begin
      send_bytes.push_back(frame[index]);
    end
    send_lengths.push_back(frame.size());
    send_gaps.push_back(gap < 1 ? 1 : gap);
    send_is_request.push_back(is_request);
    send_awaits.push_back(awaits);
    send_gates.push_back(gate);
  endfunction

  function automatic void flush_ring_expectations();
    expect_bytes.delete();
    expect_lengths.delete();
    expect_starts.delete();
    out_active = 1'b0;
    out_bytes.delete();
    response_bytes.delete();
    request_outstanding = 1'b0;
  endfunction

  function automatic void output_frame_done();
    int length;
    byte unsigned expected [$];
    longint arrival;
    longint latency;
    bit busy;
    length = out_bytes.size();
    if (length >= 2 && out_bytes[1] == STATION) begin
      responses_seen++;
      last_response_start = out_start;
      last_response_time = out_start_time;
      response_starts.push_back(out_start);
      if (response_starts.size() > 8) begin
        void'(response_starts.pop_front());
      end
      if (!request_outstanding || response_bytes.size() != 0) begin
        fail($sformatf("response frame to %h (status %0d) that no request waits for", out_bytes[0],
                       out_bytes[2]));
        return;
      end
      if (length != 12) begin
        fail($sformatf("response frame of %0d bytes", length));
      end
      response_bytes = out_bytes;
      response_end_core = now();
      return;
    end
    frames_passed++;
    if (expect_lengths.size() == 0) begin
      fail($sformatf("ring output frame of %0d bytes to %h that was never sent", length, out_bytes[0]));
      return;
    end
    for (int index = 0; index < expect_lengths[0]; index++) begin
      expected.push_back(expect_bytes.pop_front());
    end
    arrival = expect_starts.pop_front();
    void'(expect_lengths.pop_front());
    if (expected != out_bytes) begin
      fail($sformatf("passed frame changed: %0d bytes to %h sent, %0d bytes to %h out",
                     expected.size(), expected[0], length, out_bytes[0]));
    end
    latency = out_start - arrival;
    busy = out_history[arrival % 64] || out_history[(arrival + 1) % 64];
    foreach (response_starts[index]) begin
      if (response_starts[index] == arrival + PASS_LATENCY) begin
        busy = 1'b1;
      end
    end
    if (latency < PASS_LATENCY || latency > PASS_LATENCY_MAX) begin
      fail($sformatf("passed frame left %0d ring cycles after it arrived", latency));
    end else if (latency != PASS_LATENCY && !busy) begin
      fail($sformatf("passed frame left %0d ring cycles after it arrived at an idle output", latency));
    end
  endfunction

  function automatic void ring_monitor_step();
    if (!ring_released_once) begin
      return;
    end
    if (ring_held) begin
      if (ring_low_edges > RING_RESET_SETTLE && ring_out_frame === 1'b1) begin
        fail("ring_out_frame is high during ring reset");
      end
      out_active = 1'b0;
      out_bytes.delete();
      out_history[ring_cycle % 64] = 1'b0;
      return;
    end
    out_history[ring_cycle % 64] = ring_out_frame === 1'b1;
    if (ring_out_frame === 1'b1) begin
      if (!out_active) begin
        out_active = 1'b1;
        out_start = ring_cycle;
        out_start_time = $realtime;
        out_bytes.delete();
      end
      out_bytes.push_back(ring_out_data);
    end else if (out_active) begin
      out_active = 1'b0;
      output_frame_done();
    end
  endfunction

  function automatic bit gate_open(int gate);
    case (gate)
      1: return ring_releasing;
      2: return core_deassert_pending && core_deassert_time > $realtime
                && core_deassert_time <= $realtime + 10.0;
      default: return (!ring_held || drive_during_reset) && idle_edges >= send_gaps[0];
    endcase
  endfunction

  function automatic void ring_driver_step();
    if (driving_left > 0) begin
      ring_in_frame <= 1'b1;
      ring_in_data <= send_bytes.pop_front();
      driving_left--;
      if (driving_left == 0) begin
        idle_edges = 0;
        if (driving_request) begin
          request_end_ring = ring_cycle + 1;
          request_end_time = $realtime;
          -> request_last_byte;
        end
      end
      return;
    end
    if (send_lengths.size() > 0 && gate_open(send_gates[0])) begin
      byte unsigned first;
      void'(send_gaps.pop_front());
      void'(send_gates.pop_front());
      driving_left = send_lengths.pop_front() - 1;
      driving_request = send_is_request.pop_front();
      first = send_bytes.pop_front();
      ring_in_frame <= 1'b1;
      ring_in_data <= first;
      if (send_awaits.pop_front()) begin
        request_outstanding = 1'b1;
        request_assertions = ring_assertions;
      end
      if (driving_request) begin
        request_start_core = now();
        requests_started++;
      end else if (!ring_held && first != STATION) begin
        expect_bytes.push_back(first);
        for (int index = 0; index < driving_left; index++) begin
          expect_bytes.push_back(send_bytes[index]);
        end
        expect_lengths.push_back(driving_left + 1);
        expect_starts.push_back(ring_cycle + 1);
      end
      if (driving_left == 0) begin
        idle_edges = 0;
        if (driving_request) begin
          request_end_ring = ring_cycle + 1;
          request_end_time = $realtime;
          -> request_last_byte;
        end
      end
      return;
    end
    ring_in_frame <= 1'b0;
    ring_in_data <= '0;
    idle_edges++;
  endfunction

  always @(posedge ring_clk) begin
    ring_cycle = ring_cycle + 1;
    ring_deasserting = 1'b0;
    ring_releasing = 1'b0;

    // drive requested ring resets
    if (ring_reset_request > 0) begin
      ring_rst_n <= 1'b0;
      ring_reset_left = ring_reset_request;
      ring_reset_request = 0;
    end else if (ring_reset_left > 0) begin
      ring_reset_left--;
      if (ring_reset_left == 0) begin
        ring_rst_n <= 1'b1;
        ring_deasserting = 1'b1;
      end
    end

    if (ring_rst_n !== 1'b1) begin
      if (!ring_held) begin
        ring_low_edges = 0;
        ring_assertions++;
      end
      ring_held = 1'b1;
      ring_low_edges++;
    end else if (ring_held) begin
      ring_held = 1'b0;
      ring_released_once = 1'b1;
      ring_releasing = 1'b1;
      ring_releases++;
    end
    // note the first ring edge that sees the core out of reset
    if (core_rst_n === 1'b1 && !core_high_at_ring) begin
      core_rise_ring = ring_cycle;
    end
    core_high_at_ring = core_rst_n === 1'b1;

    ring_monitor_step();
    if (ring_deasserting) begin
      flush_ring_expectations();
    end
    ring_driver_step();
  end

  // Keep frames for other stations on the ring input
  initial begin
    forever begin
      @(posedge ring_clk);
      if (passthrough_on && send_lengths.size() < 2) begin
        byte unsigned frame [$];
        int length;
        // variables of a static process keep their value, so start the frame afresh
        frame.delete();
        length = $urandom_range(36, 2);
        frame.push_back(8'($urandom_range(255, 0)));
        if (frame[0] == STATION) begin
          frame[0] = 8'h5d;
        end
        for (int index = 1; index < length; index++) begin
          frame.push_back(8'($urandom_range(255, 0)));
        end
        if (frame[1] == STATION) begin
          frame[1] = 8'h5f;
        end
        queue_frame(frame, $urandom_range(12, 1), 1'b0, 0, 1'b0);
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Ring requests

  int requester_count = 0;
  longint longest_response_wait = 0;
  int ring_requests = 0;


  typedef struct {
    bit responded;
    logic [7:0] status;
    logic [63:0] data;
    longint time_low;
    longint time_high;
  } ring_result_t;

  function automatic byte unsigned command_byte(bit write, bit all_ports, int port, int table_number);
    return {write, all_ports, 3'(port), 3'(table_number)};
  endfunction

  // One process serves every request, so that its body is built once
  bit serve_valid = 1'b0;
  bit serve_done = 1'b0;
  bit serve_write = 1'b0;
  bit serve_all_ports = 1'b0;
  int serve_port = 0;
  int serve_table = 0;
  int serve_index = 0;
  logic [63:0] serve_data = '0;
  int serve_length = 0;
  int serve_gap = 1;
  int serve_gate = 0;
  ring_result_t serve_result;

  initial begin
    forever begin
      byte unsigned frame [$];
      byte unsigned source;
      int size;
      int started;
      longint deadline;
      @(posedge ring_clk);
      if (!serve_valid || serve_done) begin
        continue;
      end
      source = REQUESTER_BASE + 8'(requester_count % 15);
      requester_count++;
      ring_requests++;
      frame.delete();
      frame.push_back(STATION);
      frame.push_back(source);
      frame.push_back(command_byte(serve_write, serve_all_ports, serve_port, serve_table));
      frame.push_back(8'(serve_index));
      for (int shift = 56; shift >= 0; shift -= 8) begin
        frame.push_back(serve_data[shift +: 8]);
      end
      size = serve_length != 0 ? serve_length : (serve_write ? 12 : 4);
      while (frame.size() > size) begin
        void'(frame.pop_back());
      end
      while (frame.size() < size) begin
        frame.push_back(8'h3c);
      end
      serve_result.responded = 1'b0;
      serve_result.status = '1;
      serve_result.data = '0;
      serve_result.time_low = 0;
      serve_result.time_high = 0;
      while (response_bytes.size() != 0 || request_outstanding) begin
        @(posedge ring_clk);
      end
      started = requests_started;
      if (!serve_write && serve_table >= 3) begin
        readbacks_issued[serve_port]++;
      end
      queue_frame(frame, serve_gap, 1'b1, serve_gate, 1'b1);
      while (requests_started == started) begin
        @(posedge ring_clk);
      end
      serve_result.time_low = request_start_core;
      deadline = ring_cycle + size + RESPONSE_TIMEOUT;
      while (response_bytes.size() == 0 && ring_cycle < deadline && ring_assertions == request_assertions) begin
        @(posedge ring_clk);
      end
      if (ring_assertions != request_assertions) begin
        // a ring reset cut the request: wait for the reset to end
        while (ring_held || ring_rst_n !== 1'b1) begin
          @(posedge ring_clk);
        end
      end
      if (ring_assertions != request_assertions || response_bytes.size() == 0) begin
        request_outstanding = 1'b0;
        serve_result.time_high = now();
        serve_done = 1'b1;
        continue;
      end
      serve_result.responded = 1'b1;
      serve_result.time_high = response_end_core;
      if (last_response_start - request_end_ring > 50) begin
        note($sformatf("response started %0d ring cycles after its request", last_response_start - request_end_ring));
      end
      if (last_response_start - request_end_ring > longest_response_wait) begin
        longest_response_wait = last_response_start - request_end_ring;
      end
      serve_result.status = response_bytes[2];
      for (int byte_index = 4; byte_index < 12; byte_index++) begin
        serve_result.data = {serve_result.data[55:0], response_bytes[byte_index]};
      end
      if (response_bytes[0] != source) begin
        fail($sformatf("response sent to %h, the request came from %h", response_bytes[0], source));
      end
      if (response_bytes[3] != 8'(serve_index)) begin
        fail($sformatf("response carries index %0d for a request of index %0d", response_bytes[3],
                       serve_index));
      end
      if (serve_result.status != 0 && serve_result.data != 0) begin
        fail($sformatf("status %0d response carries data %h", serve_result.status, serve_result.data));
      end
      response_bytes.delete();
      request_outstanding = 1'b0;
      serve_done = 1'b1;
    end
  end

  // Stop frames for other stations and let the input queue drain
  task automatic ring_quiet();
    passthrough_on = 1'b0;
    while (send_lengths.size() != 0 || driving_left != 0) begin
      @(posedge ring_clk);
    end
  endtask

  // Send one request and wait for its response. A length other than 0
  // replaces the request's own frame length.
  task automatic ring_request(input bit write, input bit all_ports, input int port, input int table_number,
                              input int index, input logic [63:0] data, input int length, input int gap,
                              input int gate, output ring_result_t result);
    while (serve_valid) begin
      @(posedge ring_clk);
    end
    serve_write = write;
    serve_all_ports = all_ports;
    serve_port = port;
    serve_table = table_number;
    serve_index = index;
    serve_data = data;
    serve_length = length;
    serve_gap = gap;
    serve_gate = gate;
    serve_done = 1'b0;
    serve_valid = 1'b1;
    while (!serve_done) begin
      @(posedge ring_clk);
    end
    result = serve_result;
    serve_valid = 1'b0;
  endtask

  // A frame that the station ignores gets no response
  task automatic ring_ignored(input bit write, input int table_number, input int index, input int length);
    byte unsigned frame [$];
    int started;
    int seen;
    frame.push_back(STATION);
    frame.push_back(REQUESTER_BASE + 8'hf);
    frame.push_back(command_byte(write, 1'b0, 0, table_number));
    frame.push_back(8'(index));
    while (frame.size() < length) begin
      frame.push_back(8'h5a);
    end
    while (frame.size() > length) begin
      void'(frame.pop_back());
    end
    while (request_outstanding) begin
      @(posedge ring_clk);
    end
    ring_requests++;
    seen = responses_seen;
    started = requests_started;
    queue_frame(frame, 1, 1'b1, 0, 1'b0);
    while (requests_started == started) begin
      @(posedge ring_clk);
    end
    repeat (length + IGNORE_WAIT) @(posedge ring_clk);
    if (responses_seen != seen) begin
      fail($sformatf("a %0d-byte request frame got a response", length));
    end
  endtask

  task automatic ring_read(input int port, input int table_number, input int index, output ring_result_t result);
    ring_request(1'b0, 1'b0, port, table_number, index, '0, 0, 1, 0, result);
  endtask

  // A configuration write may act before its response comes back, so either
  // value is accepted from the request's start until its response
  function automatic void begin_config(bit all_ports, int port, int table_number, int index, logic [63:0] data);
    for (int target = 0; target < port_total; target++) begin
      if ((!all_ports && target != port) || index >= SERVICES || table_number > 1) begin
        continue;
      end
      profile_before[target][index] = profile_now[target][index];
      thresholds_before[target][index] = thresholds_now[target][index];
      provisioned_before[target][index] = provisioned_now[target][index];
      change_low[target][index] = now();
      change_high[target][index] = NEVER;
      if (table_number == 0) begin
        profile_now[target][index] = data;
        provisioned_now[target][index] = 1'b1;
      end else begin
        thresholds_now[target][index] = data;
        thresholds_known[target][index] = 1'b1;
      end
    end
  endfunction

  // Close the change, or take it back when the write failed
  function automatic void end_config(bit all_ports, int port, int table_number, int index, bit done,
                                    longint time_high);
    for (int target = 0; target < port_total; target++) begin
      if ((!all_ports && target != port) || index >= SERVICES || table_number > 1) begin
        continue;
      end
      change_high[target][index] = time_high;
      if (!done) begin
        profile_now[target][index] = profile_before[target][index];
        thresholds_now[target][index] = thresholds_before[target][index];
        provisioned_now[target][index] = provisioned_before[target][index];
      end
    end
  endfunction

  // A write of window_length restarts the count. Where no boundary of the old
  // length was due before the write ended, the next step of service 0 must
  // follow the write by the new length, within the edge registers' delay.
  function automatic void note_window_length(logic [31:0] value, longint time_low, longint time_high);
    for (int port = 0; port < port_total; port++) begin
      restart_low[port] = NEVER;
      if (value != 0 && (window_length_now == 0
                         || last_step_zero[port] + longint'(window_length_now) > time_high + 8)) begin
        restart_low[port] = time_low + longint'(value) - RESTART_EARLY;
        restart_high[port] = time_high + longint'(value) + RESTART_LATE;
      end
    end
    window_length_now = value;
    window_regular_after = time_high + longint'(value) + 8 * SERVICES + 64;
  endfunction

  task automatic write_checked(input bit all_ports, input int port, input int table_number, input int index,
                               input logic [63:0] data, input int gate);
    ring_result_t result;
    begin_config(all_ports, port, table_number, index, data);
    ring_request(1'b1, all_ports, port, table_number, index, data, 0, 1, gate, result);
    end_config(all_ports, port, table_number, index, result.responded && result.status == 0, result.time_high);
    if (!result.responded || result.status != 0) begin
      fail($sformatf("write of table %0d index %0d port %0d: %s status %0d", table_number, index, port,
                     result.responded ? "" : "no response,", result.status));
      return;
    end
    if (table_number == 2 && index == 3) begin
      note_window_length(data[31:0], result.time_low, result.time_high);
    end
  endtask

  task automatic read_checked(input int port, input int table_number, input int index,
                              input logic [63:0] expected, input int gate);
    ring_result_t result;
    ring_request(1'b0, 1'b0, port, table_number, index, '0, 0, 1, gate, result);
    if (!result.responded || result.status != 0 || result.data != expected) begin
      fail($sformatf("read of table %0d index %0d port %0d: %s status %0d data %h, expected %h",
                     table_number, index, port, result.responded ? "" : "no response,", result.status,
                     result.data, expected));
    end
  endtask

  // Read statistics of the open window; judged when the window closes
  function automatic void keep_read(int port, int service, int table_number, ring_result_t result);
    pending_read_t read;
    read.port = 3'(port);
    read.service = 8'(service);
    read.table_number = 3'(table_number);
    read.data = result.data;
    read.time_low = 64'(result.time_low);
    read.time_high = 64'(result.time_high);
    read_service[port].push_back(service);
    read_low[port].push_back(result.time_low + release_cycle);
    read_high[port].push_back(result.time_high + release_cycle);
    // a step during the read may have closed its window before the response came
    if (step_time[port][service] + LAG_EARLY >= result.time_low && previous_candidates[port][service].size() != 0) begin
      int starts [$];
      starts = previous_candidates[port][service];
      foreach (candidates[port][service][index]) begin
        starts.push_back(candidates[port][service][index]);
      end
      judge_read(read, starts);
      return;
    end
    pending_reads.push_back(read);
  endfunction

  task automatic read_statistics(input int port, input int service, input int table_number);
    ring_result_t result;
    ring_read(port, table_number, service, result);
    if (!result.responded || result.status != 0) begin
      fail($sformatf("read of table %0d service %0d port %0d: status %0d", table_number, service, port,
                     result.status));
      return;
    end
    keep_read(port, service, table_number, result);
  endtask

  // A port counter must lie between its values when the request left and when the response came
  task automatic read_counter(input int port, input int register);
    ring_result_t result;
    int low;
    int high;
    low = register == 0 ? red_sent[port] : rejected_sent[port];
    ring_read(port, 2, register, result);
    high = register == 0 ? red_sent[port] : rejected_sent[port];
    if (!result.responded || result.status != 0 || result.data[63:32] != 0
        || int'(result.data[31:0]) < low || int'(result.data[31:0]) > high) begin
      fail($sformatf("port %0d register %0d reads %0d (status %0d), the model gives %0d to %0d", port,
                     register, result.data, result.status, low, high));
    end
  endtask

  // ---------------------------------------------------------------------------
  // Sequencing

  task automatic wait_core(input int cycles);
    repeat (cycles) @(posedge core_clk);
  endtask

  task automatic wait_sweeps(input int count);
    int target;
    longint limit;
    target = sweeps_done + count;
    limit = longint'(count + 1) * (longint'(window_length_now) + 64 * SERVICES)
            + (stall_until > cycle ? stall_until - cycle : 0) + 20000;
    limit = cycle + limit;
    while (sweeps_done < target && cycle < limit) begin
      @(posedge core_clk);
    end
    if (sweeps_done < target) begin
      fail($sformatf("%0d of %0d sweeps ended by core cycle %0d (window_length %0d)", count - (target - sweeps_done),
                     count, cycle, window_length_now));
    end
  endtask

  task automatic wait_credits_home();
    bit home;
    longint limit;
    limit = cycle + 4000;
    do begin
      @(posedge core_clk);
      home = 1'b1;
      for (int port = 0; port < port_total; port++) begin
        if (credits[port] != FIFO_DEPTH || send_next[port] < send_stop[port]) begin
          home = 1'b0;
        end
      end
    end while (!home && cycle < limit);
    wait_core(24);
  endtask

  function automatic void check_credits(string when);
    for (int port = 0; port < port_total; port++) begin
      if (credits[port] != FIFO_DEPTH) begin
        fail($sformatf("port %0d holds %0d credits %s", port, credits[port], when));
      end
    end
  endfunction

  task automatic pulse_core_reset(input int cycles, input bit garbage);
    int releases;
    releases = core_releases;
    garbage_in_reset = garbage;
    core_reset_request = cycles;
    while (core_releases == releases) begin
      @(posedge core_clk);
    end
  endtask

  task automatic pulse_ring_reset(input int cycles);
    int releases;
    releases = ring_releases;
    ring_reset_request = cycles;
    while (ring_releases == releases) begin
      @(posedge ring_clk);
    end
  endtask

  task automatic pulse_both(input int core_cycles, input int ring_cycles);
    fork
      pulse_core_reset(core_cycles, 1'b0);
      pulse_ring_reset(ring_cycles);
    join
  endtask

  // Arm the sender with one segment's descriptors
  function automatic void arm_segment(int segment);
    logic [255:0] flags;
    flags = segment_flags(segment);
    pace_gap = int'(flags[63:40]);
    for (int port = 0; port < port_total; port++) begin
      send_next[port] = segment_start(segment, port);
      send_stop[port] = segment_start(segment, port) + segment_count(segment, port);
      segment_sent[port] = 0;
      segment_service[port] = -1;
      read_service[port].delete();
      read_low[port].delete();
      read_high[port].delete();
      readbacks_at_arm[port] = readbacks_issued[port];
      pace_wait[port] = 0;
    end
    sending = 1'b1;
  endfunction

  function automatic void abandon_segment();
    for (int port = 0; port < port_total; port++) begin
      send_stop[port] = send_next[port];
    end
  endfunction

  task automatic wait_sent();
    bit done;
    do begin
      @(posedge core_clk);
      done = 1'b1;
      for (int port = 0; port < port_total; port++) begin
        if (send_next[port] < send_stop[port]) begin
          done = 1'b0;
        end
      end
    end while (!done);
  endtask

  // A full-rate segment must have kept every port at one descriptor every two
  // cycles, less two cycles for each read-back of the port
  function automatic void check_rate(int segment);
    for (int port = 0; port < port_total; port++) begin
      longint span;
      int count;
      int reads;
      count = segment_sent[port] - 17;
      if (count < 24 || pace_gap != 0) begin
        continue;
      end
      span = rate_last[port] - rate_first[port];
      if (span > 2 * longint'(count) + 2 + 2 * (readbacks_issued[port] - readbacks_at_arm[port])) begin
        fail($sformatf("segment %0d: port %0d took %0d cycles for %0d descriptors", segment, port, span,
                       count));
      end

      // Where every descriptor is of one service, each read-back of it inside
      // the span must cost two cycles, because no two operations on a service
      // issue in adjacent cycles. The sends follow the credits, which follow issue.
      if (segment_service[port] < 0 || segment_service[port] >= SERVICES) begin
        continue;
      end
      reads = 0;
      foreach (read_service[port][index]) begin
        if (read_service[port][index] == segment_service[port] && read_low[port][index] >= rate_first[port]
            && read_high[port][index] + 32 <= rate_last[port]) begin
          reads++;
        end
      end
      if (span + 2 < 2 * longint'(count) + 2 * longint'(reads)) begin
        fail($sformatf("segment %0d: port %0d took only %0d cycles for %0d descriptors and %0d read-backs of service %0d",
                       segment, port, span, count, reads, segment_service[port]));
      end else if (reads != 0) begin
        note($sformatf("port %0d: %0d descriptors and %0d read-backs of service %0d in %0d cycles", port, count,
                       reads, segment_service[port], span));
      end
    end
  endfunction

  task automatic write_registers_now();
    if (case_window_length != 0) begin
      write_checked(1'b0, 0, 2, 3, 64'(case_window_length), 0);
    end
    if (case_age_period != 0) begin
      write_checked(1'b1, 0, 2, 2, 64'(case_age_period), 0);
    end
  endtask

  // The first entry can be held for the cycle in which a reset ends
  task automatic write_configuration_now(input int segment, input int gate);
    int first;
    first = 1;
    for (int index = 0; index < config_total; index++) begin
      logic [255:0] entry;
      entry = case_mem[config_base + index];
      if (int'(entry[159:144]) != segment) begin
        continue;
      end
      if (entry[141]) begin
        write_checked(entry[139], int'(entry[138:136]), 1, int'(entry[135:128]), entry[127:64],
                      first ? gate : 0);
        first = 0;
      end
      if (entry[140]) begin
        write_checked(entry[139], int'(entry[138:136]), 0, int'(entry[135:128]), entry[63:0],
                      first ? gate : 0);
        first = 0;
      end
    end
  endtask

  task automatic do_readbacks(input int segment);
    for (int index = 0; index < readback_total; index++) begin
      logic [255:0] entry;
      int port;
      int service;
      entry = case_mem[readback_base + index];
      if (int'(entry[15:0]) != segment) begin
        continue;
      end
      port = int'(entry[18:16]);
      service = int'(entry[26:19]);
      if (entry[27]) begin
        for (int table_number = 3; table_number <= 7; table_number++) begin
          if (entry[34:30] == 0 || entry[27 + table_number]) begin
            read_statistics(port, service, table_number);
          end
        end
      end
      if (entry[28]) begin
        read_counter(port, 0);
      end
      if (entry[35]) begin
        read_counter(port, 1);
      end
      if (entry[29]) begin
        read_checked(port, 0, service, profile_now[port][service], 0);
        read_checked(port, 1, service, thresholds_now[port][service], 0);
      end
    end
  endtask

  task automatic apply_ready_mode(input logic [255:0] flags);
    if (flags[35]) begin
      ready_mode = READY_RANDOM;
    end else if (flags[37]) begin
      ready_mode = READY_ALTERNATE;
    end else begin
      ready_mode = READY_ALWAYS;
    end
    if (flags[35] || flags[37] || flags[95:64] != 0) begin
      host_steady_after = NEVER;
    end
  endtask

  // Judge window lengths again once the record backlog has drained
  task automatic host_steady();
    longint stall_end;
    ready_mode = READY_ALWAYS;
    stall_end = stall_until - release_cycle;
    if (host_steady_after == NEVER) begin
      host_steady_after = (stall_end > now() ? stall_end : now()) + 32 * SERVICES
                          + longint'(window_length_now);
    end
  endtask

  task automatic start_stall(input int offset, input int length);
    fork
      begin
        wait_core(offset);
        stall_until = cycle + longint'(length);
        note($sformatf("north stall of %0d cycles", length));
      end
    join_none
  endtask

  // Play one segment from the case file
  task automatic play_segment_now(input int segment, input bit wait_done, input bit restart);
    logic [255:0] flags;
    flags = segment_flags(segment);
    note($sformatf("segment %0d", segment));
    if (flags[33]) begin
      sending = 1'b0;
      abandon_segment();
      pulse_core_reset(int'(flags[127:96]), 1'b1);
    end
    if (flags[32]) begin
      wait_sweeps(1);
    end
    if (segment != 0) begin
      write_configuration_now(segment, 0);
    end
    if (flags[33] || restart) begin
      write_registers_now();
    end
    if (flags[191:160] != 0) begin
      write_checked(1'b1, 0, 2, 2, 64'(flags[191:160]), 0);
    end
    wait_core(int'(flags[31:0]));
    apply_ready_mode(flags);
    if (flags[95:64] != 0) begin
      start_stall(int'(flags[159:128]), int'(flags[95:64]));
    end
    arm_segment(segment);
    if (!wait_done) begin
      return;
    end
    // read while the descriptors flow, or once they are all in
    if (flags[34] && flags[223:192] != 0) begin
      wait_core(int'(flags[223:192]));
      do_readbacks(segment);
    end
    wait_sent();
    check_rate(segment);
    if (flags[34] && flags[223:192] == 0) begin
      wait_credits_home();
      do_readbacks(segment);
    end
    if (flags[95:64] == 0) begin
      host_steady();
    end
  endtask

  task automatic finish_windows_now();
    wait_credits_home();
    while (cycle < stall_until) begin
      @(posedge core_clk);
    end
    host_steady();
    wait_sweeps(final_sweeps < 2 ? 2 : final_sweeps);
  endtask

  // Every descriptor must be in a closed window, every read judged and every credit home
  function automatic void final_checks_now();
    for (int port = 0; port < port_total; port++) begin
      for (int service = 0; service < service_total; service++) begin
        bit closed;
        closed = 1'b0;
        foreach (candidates[port][service][index]) begin
          if (candidates[port][service][index] == service_queue[port][service].size()) begin
            closed = 1'b1;
          end
        end
        if (!closed) begin
          fail($sformatf("port %0d service %0d: %0d descriptors sent, the records account for %0d",
                         port, service, service_queue[port][service].size(),
                         candidates[port][service][candidates[port][service].size() - 1]));
        end
      end
    end
    foreach (pending_reads[index]) begin
      fail($sformatf("read of port %0d service %0d table %0d never judged", pending_reads[index].port,
                     pending_reads[index].service, pending_reads[index].table_number));
    end
    check_credits("at the end");
  endfunction

  task automatic power_up(input int core_cycles, input int ring_cycles);
    wait_core(3);
    pulse_both(core_cycles, ring_cycles);
  endtask

  task automatic bring_up_now();
    power_up(20, 6);
    write_configuration_now(0, 0);
    write_registers_now();
    check_credits("after reset");
  endtask

  function automatic void load_case(string name);
    logic [255:0] head;
    string path;
    path = {"tests/cases/", name, ".hex"};
    for (int index = 0; index < case_words; index++) begin
      case_mem[index] = '0;
    end
    $readmemh(path, case_mem);
    head = case_mem[0];
    if (head[15:0] != 16'h5e17) begin
      fail({"no case data in ", path});
      return;
    end
    case_services = int'(head[31:16]);
    case_window_length = head[63:32];
    case_age_period = head[95:64];
    segment_total = int'(head[111:96]);
    config_total = int'(head[127:112]);
    descriptor_total = int'(head[159:128]);
    ring_total = int'(head[175:160]);
    readback_total = int'(head[191:176]);
    final_sweeps = int'(head[223:192]);
    config_base = 1;
    segment_base = config_base + config_total;
    descriptor_base = segment_base + 3 * segment_total;
    ring_base = descriptor_base + descriptor_total;
    readback_base = ring_base + ring_total;
    if (case_services != SERVICES) begin
      fail($sformatf("%s was generated for %0d services, the design has %0d", path, case_services, SERVICES));
    end
    if (descriptor_total > MAX_DESCRIPTORS || readback_base + readback_total > CASE_WORDS) begin
      fail({path, " is larger than the testbench holds"});
    end
    note($sformatf("case %s: %0d segments, %0d descriptors, %0d ring requests", name, segment_total,
                   descriptor_total, ring_total));
  endfunction

  // One process runs the long steps, so that each is built once
  localparam int STEP_PLAY = 1;
  localparam int STEP_CONFIGURE = 2;
  localparam int STEP_REGISTERS = 3;
  localparam int STEP_BRING_UP = 4;
  localparam int STEP_FINISH = 5;
  int step_code = 0;
  int step_first = 0;
  int step_second = 0;
  int step_third = 0;
  bit step_busy = 1'b0;
  bit step_done = 1'b0;

  initial begin
    forever begin
      @(posedge core_clk);
      if (step_code == 0 || step_done) begin
        continue;
      end
      case (step_code)
        STEP_PLAY: play_segment_now(step_first, step_second != 0, step_third != 0);
        STEP_CONFIGURE: write_configuration_now(step_first, step_second);
        STEP_REGISTERS: write_registers_now();
        STEP_BRING_UP: bring_up_now();
        default: begin
          finish_windows_now();
          final_checks_now();
        end
      endcase
      step_done = 1'b1;
    end
  end

  task automatic run_step(input int code, input int first, input int second, input int third);
    while (step_busy) begin
      @(posedge core_clk);
    end
    step_busy = 1'b1;
    step_first = first;
    step_second = second;
    step_third = third;
    step_done = 1'b0;
    step_code = code;
    while (!step_done) begin
      @(posedge core_clk);
    end
    step_code = 0;
    step_done = 1'b0;
    step_busy = 1'b0;
  endtask

  task automatic play_segment(input int segment, input bit wait_done, input bit restart);
    run_step(STEP_PLAY, segment, int'(wait_done), int'(restart));
  endtask

  task automatic write_configuration(input int segment, input int gate);
    run_step(STEP_CONFIGURE, segment, gate, 0);
  endtask

  task automatic write_registers();
    run_step(STEP_REGISTERS, 0, 0, 0);
  endtask

  task automatic bring_up();
    run_step(STEP_BRING_UP, 0, 0, 0);
  endtask

  task automatic finish_run();
    run_step(STEP_FINISH, 0, 0, 0);
  endtask

  // ---------------------------------------------------------------------------
  // Runs

  // Full rate on one service per port; the slowest port gives the figure
  task automatic run_workload();
    real lowest;
    bring_up();
    play_segment(0, 1'b1, 1'b0);
    lowest = 1.0e9;
    for (int port = 0; port < port_total; port++) begin
      real rate;
      rate = real'(segment_sent[port] - 17) * 1000.0 / (real'(rate_last[port] - rate_first[port]) * period_ns);
      note($sformatf("port %0d: %0d descriptors in %0d cycles, %0.1f million per second", port,
                     segment_sent[port] - 17, rate_last[port] - rate_first[port], rate));
      if (rate < lowest) begin
        lowest = rate;
      end
    end
    $display("FIGURE port_rate_mdps %0.1f", lowest);
    for (int segment = 1; segment < segment_total; segment++) begin
      play_segment(segment, 1'b1, 1'b0);
    end
    finish_run();
  endtask

  task automatic run_segments();
    bring_up();
    for (int segment = 0; segment < segment_total; segment++) begin
      play_segment(segment, 1'b1, 1'b0);
    end
    finish_run();
  endtask

  // Requests from the case file, with the model's answers
  task automatic ring_entry(input int index);
    logic [255:0] entry;
    ring_result_t result;
    int table_number;
    int length;
    entry = case_mem[ring_base + index];
    table_number = int'(entry[7:5]);
    length = int'(entry[163:156]);
    note($sformatf("ring request %0d: write %0d all ports %0d port %0d table %0d index %0d", index, entry[0],
                   entry[1], entry[4:2], table_number, entry[15:8]));
    if (int'(entry[155:152]) == CHECK_IGNORED) begin
      ring_ignored(entry[0], table_number, int'(entry[15:8]), length);
      return;
    end
    if (entry[0]) begin
      begin_config(entry[1], int'(entry[4:2]), table_number, int'(entry[15:8]), entry[79:16]);
    end
    ring_request(entry[0], entry[1], int'(entry[4:2]), table_number, int'(entry[15:8]), entry[79:16],
                 length, int'(entry[171:164]), 0, result);
    if (entry[0]) begin
      end_config(entry[1], int'(entry[4:2]), table_number, int'(entry[15:8]),
                 result.responded && result.status == 0, result.time_high);
    end
    if (!result.responded) begin
      fail($sformatf("ring request %0d got no response", index));
      return;
    end
    if (result.status != entry[87:80]) begin
      fail($sformatf("ring request %0d (table %0d index %0d write %0d all ports %0d) got status %0d, expected %0d",
                     index, table_number, entry[15:8], entry[0], entry[1], result.status, entry[87:80]));
      return;
    end
    case (int'(entry[155:152]))
      CHECK_STATISTICS: keep_read(int'(entry[4:2]), int'(entry[15:8]), table_number, result);
      CHECK_COUNTER: begin
        // the range check needs the counts around the request, so repeat it
        read_counter(int'(entry[4:2]), int'(entry[15:8]));
      end
      default: begin
        if (result.data != entry[151:88]) begin
          fail($sformatf("ring request %0d (table %0d index %0d port %0d) read %h, expected %h", index,
                         table_number, entry[15:8], entry[4:2], result.data, entry[151:88]));
        end
      end
    endcase
    if (entry[0] && result.status == 0 && table_number == 2 && entry[15:8] == 3) begin
      note_window_length(entry[47:16], result.time_low, result.time_high);
    end
  endtask

  // A request that arrives while one is being served is ignored
  task automatic ring_busy_check();
    byte unsigned first [$];
    byte unsigned second [$];
    int seen;
    first = '{STATION, 8'h2e, command_byte(1'b0, 1'b0, 1, 1), 8'd2};
    second = '{STATION, 8'h2d, command_byte(1'b0, 1'b0, 2, 1), 8'd3};
    while (request_outstanding) begin
      @(posedge ring_clk);
    end
    ring_quiet();
    repeat (40) @(posedge ring_clk);
    seen = responses_seen;
    queue_frame(first, 1, 1'b1, 0, 1'b1);
    queue_frame(second, 1, 1'b1, 0, 1'b0);
    for (int wait_cycles = 0; wait_cycles < RESPONSE_TIMEOUT && responses_seen == seen; wait_cycles++) begin
      @(posedge ring_clk);
    end
    repeat (IGNORE_WAIT) @(posedge ring_clk);
    if (responses_seen != seen + 1 || response_bytes.size() != 12 || response_bytes[0] != 8'h2e) begin
      fail($sformatf("two back-to-back requests got %0d responses", responses_seen - seen));
    end else if (response_bytes[2] != 0 || {response_bytes[4], response_bytes[5], response_bytes[6],
                                            response_bytes[7], response_bytes[8], response_bytes[9],
                                            response_bytes[10], response_bytes[11]} != thresholds_now[1][2]) begin
      fail("the first of two back-to-back requests was answered wrongly");
    end
    response_bytes.delete();
    request_outstanding = 1'b0;
    passthrough_on = 1'b1;
  endtask

  // A frame for another station that needs the output as a response leaves
  task automatic ring_collision_sweep();
    ring_result_t result;
    int latency;
    ring_quiet();
    ring_read(0, 1, 0, result);
    latency = int'(last_response_start - request_end_ring);
    note($sformatf("read response starts %0d ring cycles after the request", latency));
    for (int offset = -2; offset <= 4; offset++) begin
      byte unsigned frame [$];
      frame = '{8'h44, 8'h12, 8'(offset), 8'ha5, 8'h5a, 8'h0f, 8'hf0, 8'h81};
      fork
        begin
          ring_read(0, 1, 0, result);
          if (!result.responded || result.status != 0 || result.data != thresholds_now[0][0]) begin
            fail($sformatf("read next to a passed frame (offset %0d) got status %0d data %h", offset,
                           result.status, result.data));
          end
        end
        begin
          while (send_lengths.size() == 0) begin
            @(posedge ring_clk);
          end
          queue_frame(frame, latency + offset > 1 ? latency + offset : 1, 1'b0, 0, 1'b0);
        end
      join
      repeat (24) @(posedge ring_clk);
    end
    passthrough_on = 1'b1;
  endtask

  task automatic run_ring();
    bring_up();
    passthrough_on = 1'b1;
    play_segment(0, 1'b0, 1'b0);
    for (int index = 0; index < ring_total; index++) begin
      ring_entry(index);
      if (index == ring_total / 3) begin
        ring_busy_check();
        ring_collision_sweep();
      end
      if (send_next[0] >= send_stop[0] && segment_total > 1 && sending && send_stop[0] < descriptor_total
          && send_stop[0] == segment_start(0, 0) + segment_count(0, 0)) begin
        check_rate(0);
        play_segment(1, 1'b0, 1'b0);
      end
    end
    wait_sent();
    passthrough_on = 1'b0;
    finish_run();
  endtask

  // Core reset in mid-traffic, with a ring read while it is held
  task automatic run_core_reset();
    ring_result_t result;
    logic [255:0] flags;
    bring_up();
    play_segment(0, 1'b0, 1'b0);
    while (send_next[0] < segment_start(0, 0) + segment_count(0, 0) * 3 / 5) begin
      @(posedge core_clk);
    end
    note("core reset in mid-traffic");
    flags = segment_flags(1);
    sending = 1'b0;
    abandon_segment();
    arm_segment(1);
    fork
      pulse_core_reset(int'(flags[127:96]), 1'b1);
      begin
        wait_core(40);
        ring_read(0, 1, 0, result);
        if (!result.responded || result.status != 2) begin
          fail($sformatf("read during core reset: responded %0d status %0d", result.responded,
                         result.status));
        end
      end
    join
    ready_mode = READY_ALWAYS;
    stall_until = 0;
    wait_credits_home();
    check_credits("after the core reset");
    for (int port = 0; port < port_total; port += 7) begin
      read_counter(port, 1);
    end
    play_segment(2, 1'b1, 1'b1);

    note("core reset at its minimum length, ring frame in the first cycle after");
    play_segment(3, 1'b0, 1'b0);
    wait_core(500);
    sending = 1'b0;
    abandon_segment();
    arm_segment(4);
    fork
      pulse_core_reset(16, 1'b1);
      read_checked(1, 2, 2, 64'd1 << 30, 2);
    join
    wait_credits_home();
    check_credits("after the short core reset");
    read_counter(3, 1);
    play_segment(5, 1'b1, 1'b1);
    finish_run();
  endtask

  task automatic run_ring_reset();
    ring_result_t result;
    bring_up();
    passthrough_on = 1'b1;
    play_segment(0, 1'b0, 1'b0);
    for (int round = 0; round < 4; round++) begin
      int length;
      length = round == 0 ? 10 : 4;
      for (int index = 0; index < 3; index++) begin
        read_checked(index, 1, index, thresholds_now[index][index], 0);
      end
      note($sformatf("ring reset of %0d cycles with a request and passing frames in flight", length));
      fork
        ring_read(2, 1, 2, result);
        begin
          repeat (round + 2) @(posedge ring_clk);
          drive_during_reset = round == 0;
          pulse_ring_reset(length);
          drive_during_reset = 1'b0;
        end
      join
      if (result.responded && (result.status != 0 || result.data != thresholds_now[2][2])) begin
        fail($sformatf("read cut by a ring reset answered status %0d data %h", result.status, result.data));
      end
      ring_quiet();
      fork
        pulse_ring_reset(4);
        read_checked(3, 1, 3, thresholds_now[3][3], 1);
      join
      passthrough_on = 1'b1;
    end
    wait_sent();
    passthrough_on = 1'b0;
    check_rate(0);
    finish_run();
  endtask

  // Minimum resets alone and together, from whatever state the simulator starts in
  task automatic run_reset_min();
    wait_core(3);
    note("both resets at their minimum length from the start state");
    fork
      pulse_both(16, 4);
      read_checked(4, 2, 2, 64'd1 << 30, 1);
    join
    write_configuration(0, 0);
    write_registers();
    check_credits("after the first reset");
    play_segment(0, 1'b0, 1'b0);
    wait_core(600);
    note("ring reset alone at its minimum length");
    fork
      pulse_ring_reset(4);
      read_checked(0, 0, 1, profile_now[0][1], 1);
    join
    wait_sent();
    check_rate(0);

    play_segment(1, 1'b0, 1'b0);
    wait_core(700);
    note("core reset alone at its minimum length");
    sending = 1'b0;
    abandon_segment();
    arm_segment(2);
    fork
      pulse_core_reset(16, 1'b1);
      read_checked(6, 2, 2, 64'd1 << 30, 2);
    join
    wait_credits_home();
    read_counter(0, 1);
    play_segment(3, 1'b0, 1'b1);
    wait_core(900);

    note("both resets together at their minimum length");
    sending = 1'b0;
    abandon_segment();
    arm_segment(4);
    fork
      pulse_both(16, 4);
      read_checked(2, 2, 2, 64'd1 << 30, 1);
    join
    wait_credits_home();
    read_counter(5, 1);
    play_segment(5, 1'b1, 1'b1);
    finish_run();
  endtask

  // Cut a window_length read that arrived during the core side's hold-off
  // after a core reset, with a ring reset timed against the end of the
  // hold-off. The clocks are nearly commensurate, so the core reset is moved
  // through every core phase of a ring cycle to meet that one cycle.
  task automatic hold_off_cut_sweep();
    ring_result_t result;
    int trials;
    int cut;
    trials = 0;
    cut = 0;
    for (int phase = 0; phase < HOLD_CUT_PHASES; phase++) begin
      for (int delay = HOLD_CUT_FIRST; delay <= HOLD_CUT_LAST; delay++) begin
        wait_core(HOLD_CUT_SETTLE + phase);
        fork
          pulse_core_reset(16, 1'b0);
          ring_request(1'b0, 1'b0, trials % PORTS, 2, 3, '0, 0, 1, 2, result);
          begin
            int started;
            started = requests_started;
            while (requests_started == started) begin
              @(posedge ring_clk);
            end
            repeat (delay) @(posedge ring_clk);
            pulse_ring_reset(4);
          end
        join
        trials++;
        if (!result.responded) begin
          cut++;
        end else if (result.status != 0 || result.data != 64'(window_length_now)) begin
          fail($sformatf("window_length read cut %0d ring cycles after its first byte answered status %0d data %h",
                         delay, result.status, result.data));
        end
        // read another register, so that an answer left over from the cut read shows
        read_checked(trials % PORTS, 2, 2, 64'd1 << 30, 0);
      end
    end
    note($sformatf("%0d window_length reads cut during the hold-off after a core reset, %0d without response",
                   trials, cut));
  endtask

  // A register write or profile write with core_rst_n low for the minimum
  // length from core edge k after the first one that sees the request's last
  // byte on ring_in_data. A write answered with status 2 must not be in force
  // after the reset. One answered with status 0 must be in force if its
  // response starts after the hold-off that follows the reset, and cleared by
  // the reset if it starts before. Every k up to WRITE_CUT_EVERY is tried,
  // then every eighth, to reach writes that finish before the reset.
  localparam int WRITE_CUT_EVERY = 40;
  localparam int WRITE_CUT_LAST = 56;
  localparam logic [31:0] WINDOW_WRITTEN = 32'd3102;
  localparam logic [31:0] AGE_WRITTEN = 32'd5003;
  localparam int PROBE_SERVICE = 5;
  localparam logic [63:0] PROBE_PROFILE = 64'h4000_000a_0000_0064;

  task automatic write_after_reset_sweep();
    ring_result_t result;
    ring_result_t check;
    string statuses;
    string answer;
    bit in_force;
    for (int kind = 0; kind < 3; kind++) begin
      string what;
      case (kind)
        0: what = "window_length";
        1: what = "age_period";
        default: what = "profile";
      endcase
      note($sformatf("%s writes with a core reset 0 to %0d core cycles after the last byte", what,
                     WRITE_CUT_LAST));
      statuses = "";
      for (int k = 0; k <= WRITE_CUT_LAST; k += k < WRITE_CUT_EVERY ? 1 : 8) begin
        int port;
        int table_number;
        int index;
        logic [63:0] data;
        port = k % PORTS;
        table_number = kind == 2 ? 0 : 2;
        index = kind == 0 ? 3 : (kind == 1 ? 2 : PROBE_SERVICE);
        data = kind == 0 ? 64'(WINDOW_WRITTEN) : (kind == 1 ? 64'(AGE_WRITTEN) : PROBE_PROFILE);
        wait_core(8);

        // cut the write
        fork
          ring_request(1'b1, 1'b0, port, table_number, index, data, 0, 1, 0, result);
          begin
            @(request_last_byte);
            repeat (k) @(posedge core_clk);
            @(negedge core_clk);
            pulse_core_reset(16, 1'b0);
          end
        join
        if (!result.responded) begin
          fail($sformatf("%s write with a core reset %0d cycles after its last byte got no response", what, k));
          statuses = {statuses, "-"};
          continue;
        end
        if (result.status != 0 && result.status != 2) begin
          fail($sformatf("%s write with a core reset %0d cycles after its last byte answered status %0d",
                         what, k, result.status));
        end
        statuses = {statuses, $sformatf("%0d", result.status)};
        in_force = result.status == 0 && last_response_time > core_rise_time + 64.0 * period_ns;
        answer = $sformatf("status %0d", result.status);
        if (result.status == 0 && in_force) begin
          answer = {answer, " after the hold-off"};
        end else if (result.status == 0) begin
          answer = {answer, " before the reset"};
        end
        if (kind == 0 && in_force) begin
          note_window_length(WINDOW_WRITTEN, result.time_low, result.time_high);
        end

        // read the register back
        if (kind < 2) begin
          logic [63:0] expected;
          if (kind == 0) begin
            expected = in_force ? 64'(WINDOW_WRITTEN) : 64'(WINDOW_LENGTH_RESET);
          end else begin
            expected = in_force ? 64'(AGE_WRITTEN) : 64'd1 << 30;
          end
          ring_read(port, 2, index, check);
          if (!check.responded || check.status != 0 || check.data != expected) begin
            fail($sformatf("%s write answered %s (core reset %0d cycles after its last byte): port %0d register %0d reads %0d (status %0d), expected %0d",
                           what, answer, k, port, index, check.data, check.status, expected));
          end
          continue;
        end

        // send one descriptor of the service, which only a provisioned service meters
        probe_data[port] = {32'(1000 * (k + 1)), 32'(1000 * k), 32'd0, 8'd0, 14'd64, 2'd0, 8'(PROBE_SERVICE)};
        probe_pending[port] = 1'b1;
        while (probe_pending[port]) begin
          @(posedge core_clk);
        end
        wait_core(60);
        ring_read(port, 2, 1, check);
        if (!check.responded || check.status != 0 || check.data != (in_force ? 64'd0 : 64'd1)) begin
          fail($sformatf("profile write answered %s (core reset %0d cycles after its last byte): port %0d rejected %0d of 1 descriptor of service %0d (status %0d), expected %0d",
                         answer, k, port, check.data, PROBE_SERVICE, check.status, in_force ? 0 : 1));
        end
      end
      note($sformatf("%s writes, status by k (every k to %0d, then every eighth): %s", what,
                     WRITE_CUT_EVERY, statuses));
    end
  endtask

  // Move a core reset across an age_period write, one core cycle at a time,
  // so that the write's last byte arrives from 1 ring cycle before
  // core_rst_n rises to 1 after, and find the latest that still gets status
  // 2. Offsets are in ring cycles, from the first ring edge that sees
  // core_rst_n high to the edge at which the station samples the last byte.
  // The write must be in force afterwards exactly when it was answered with
  // status 0 after the hold-off.
  localparam int REFUSED_AFTER_RISE = 0;
  localparam int LATE_CUT_FIRST = 74;
  localparam int LATE_CUT_LAST = 100;
  localparam int LATE_OFFSETS = 8;
  localparam int LATE_LOWEST = -4;

  task automatic late_refusal_sweep();
    ring_result_t result;
    ring_result_t check;
    int refused [LATE_OFFSETS];
    int served [LATE_OFFSETS];
    realtime latest_refused_ns [LATE_OFFSETS];
    realtime earliest_served_ns [LATE_OFFSETS];
    for (int slot = 0; slot < LATE_OFFSETS; slot++) begin
      refused[slot] = 0;
      served[slot] = 0;
      latest_refused_ns[slot] = -1.0e9;
      earliest_served_ns[slot] = 1.0e9;
    end
    note($sformatf("core resets %0d to %0d core cycles after the first byte of a write", LATE_CUT_FIRST,
                   LATE_CUT_LAST));
    for (int offset = LATE_CUT_FIRST; offset <= LATE_CUT_LAST; offset++) begin
      int after_rise;
      int slot;
      int port;
      realtime sampled;
      logic [63:0] expected;
      port = offset % PORTS;
      wait_core(8);
      fork
        ring_request(1'b1, 1'b0, port, 2, 2, 64'(AGE_WRITTEN), 0, 1, 0, result);
        begin
          int started;
          started = requests_started;
          while (requests_started == started) begin
            @(posedge core_clk);
          end
          wait_core(offset);
          pulse_core_reset(16, 1'b0);
        end
      join
      // the station samples the last byte one ring cycle after it is driven
      after_rise = int'(request_end_ring - core_rise_ring);
      sampled = request_end_time + 10.0;
      if (!result.responded) begin
        fail($sformatf("write with a core reset %0d cycles after its first byte got no response", offset));
        continue;
      end
      if (sampled > core_fall_time && sampled < core_rise_time && result.status != 2) begin
        fail($sformatf("write whose last byte arrived while core_rst_n was low answered status %0d, expected 2",
                       result.status));
      end
      if (after_rise > REFUSED_AFTER_RISE && result.status != 0) begin
        fail($sformatf("write whose last byte arrived %0d ring cycles after core_rst_n rose answered status %0d, expected 0 from %0d on",
                       after_rise, result.status, REFUSED_AFTER_RISE + 1));
      end
      expected = result.status == 0 && last_response_time > core_rise_time + 64.0 * period_ns
                 ? 64'(AGE_WRITTEN) : 64'd1 << 30;
      ring_read(port, 2, 2, check);
      if (!check.responded || check.status != 0 || check.data != expected) begin
        fail($sformatf("age_period write answered status %0d, last byte %0d ring cycles after core_rst_n rose: port %0d register 2 reads %0d (status %0d), expected %0d",
                       result.status, after_rise, port, check.data, check.status, expected));
      end

      // tally by offset from the rise
      slot = after_rise - LATE_LOWEST;
      if (slot < 0 || slot >= LATE_OFFSETS) begin
        continue;
      end
      if (result.status == 2) begin
        refused[slot]++;
        if (sampled - core_rise_time > latest_refused_ns[slot]) begin
          latest_refused_ns[slot] = sampled - core_rise_time;
        end
      end else begin
        served[slot]++;
        if (sampled - core_rise_time < earliest_served_ns[slot]) begin
          earliest_served_ns[slot] = sampled - core_rise_time;
        end
      end
    end
    for (int slot = 0; slot < LATE_OFFSETS; slot++) begin
      string times;
      times = "";
      if (refused[slot] != 0) begin
        times = $sformatf(", status 2 up to %0.2f ns after the rise", latest_refused_ns[slot]);
      end
      if (served[slot] != 0) begin
        times = {times, $sformatf(", status 0 from %0.2f ns", earliest_served_ns[slot])};
      end
      if (refused[slot] + served[slot] != 0) begin
        note($sformatf("last byte %0d ring cycles after the rise: %0d with status 2, %0d with status 0%s",
                       slot + LATE_LOWEST, refused[slot], served[slot], times));
      end
    end
  endtask

  // Sweep a reset over a ring read or write, one start per ring cycle. Core
  // resets also move their phase within the ring cycle from trial to trial.
  task automatic run_reset_sweep(input bit write);
    ring_result_t result;
    longint span;
    int trials;
    int late_errors;
    int late_cut;
    logic [63:0] value [4];
    bring_up();
    for (int port = 0; port < 4; port++) begin
      value[port] = thresholds_now[port][port];
    end
    ring_request(write, 1'b0, 0, 1, 0, value[0], 0, 1, 0, result);
    span = result.time_high - result.time_low;
    note($sformatf("a %s takes %0d core cycles from its first byte to the end of its response",
                   write ? "write" : "read", span));
    trials = 0;
    late_errors = 0;
    late_cut = 0;
    for (int kind = 0; kind < 3; kind++) begin
      int step;
      step = (kind == 0 || (kind == 1 && !write)) ? 9 : 18;
      for (int start = 0; start <= span + 18; start += step) begin
        int port;
        int offset;
        logic [63:0] written;
        bit known;
        bit verify;
        bit error_status;
        port = trials % 4;
        offset = kind == 0 ? start + trials % 9 : start;
        written = {$urandom, $urandom};
        trials++;
        fork
          ring_request(write, 1'b0, port, 1, port, written, 0, 1, 0, result);
          begin
            int started;
            started = requests_started;
            while (requests_started == started) begin
              @(posedge core_clk);
            end
            wait_core(offset);
            case (kind)
              0: pulse_core_reset(16, 1'b0);
              1: pulse_ring_reset(4);
              default: pulse_both(16, 4);
            endcase
          end
        join
        known = 1'b1;
        verify = write;
        error_status = result.responded && result.status == 2;
        if (result.responded) begin
          if (result.status == 0) begin
            if (!write && result.data != value[port]) begin
              fail($sformatf("read with a reset %0d cycles into it returned %h as done, the table holds %h",
                             offset, result.data, value[port]));
            end
            if (write) begin
              value[port] = written;
            end
          end else if (result.status == 2) begin
            known = !write;
            verify = 1'b1;
          end else begin
            fail($sformatf("request with a reset %0d cycles into it answered status %0d", offset,
                           result.status));
          end
        end else begin
          if (kind == 0) begin
            fail($sformatf("request with a core reset %0d cycles into it got no response", offset));
          end
          known = !write;
          verify = 1'b1;
        end
        if (!verify) begin
          continue;
        end
        wait_core(8);
        ring_read(port, 1, port, result);
        if (!result.responded || result.status != 0) begin
          fail($sformatf("read after a reset %0d cycles into a request: responded %0d status %0d", offset,
                         result.responded, result.status));
        end else if (known && result.data != value[port]) begin
          fail($sformatf("table holds %h after a reset %0d cycles into a request, expected %h",
                         result.data, offset, value[port]));
        end else if (!known && result.data != value[port] && result.data != written) begin
          fail($sformatf("table holds %h after a write cut %0d cycles into it", result.data, offset));
        end else if (!known) begin
          if (result.data == written && result.data != value[port]) begin
            if (error_status) begin
              late_errors++;
            end else begin
              late_cut++;
            end
          end
          value[port] = result.data;
        end
        thresholds_now[port][port] = value[port];
      end
    end
    note($sformatf("%0d reset trials; writes that took effect: %0d answered with status 2, %0d cut off by a ring reset",
                   trials, late_errors, late_cut));
    if (!write) begin
      hold_off_cut_sweep();
    end else begin
      write_after_reset_sweep();
      late_refusal_sweep();
    end
    final_checks_now();
  endtask

  // Window lengths, a change of window_length, stopping boundaries and merging them
  task automatic run_windows();
    int count_before;
    bring_up();
    note("quiet windows");
    first_step_tolerance = 0;
    wait_sweeps(3);
    first_step_tolerance = FIRST_STEP_TOLERANCE;
    play_segment(0, 1'b1, 1'b0);
    wait_credits_home();

    note("window_length change");
    write_checked(1'b0, 5, 2, 3, 64'd1100, 0);
    first_step_tolerance = 0;
    wait_sweeps(3);

    note("window_length 0 stops the boundaries");
    write_checked(1'b0, 2, 2, 3, 64'd0, 0);
    wait_core(1500);
    count_before = records_total;
    wait_core(2500);
    if (records_total != count_before) begin
      fail($sformatf("%0d records after window_length was set to 0", records_total - count_before));
    end
    write_checked(1'b1, 0, 2, 3, 64'(case_window_length), 0);
    wait_sweeps(2);

    note("boundaries falling due during a long stall merge");
    count_before = sweeps_done;
    stall_until = cycle + 4 * longint'(case_window_length);
    apply_ready_mode('0);
    host_steady_after = NEVER;
    while (cycle < stall_until + 8 * SERVICES + 200) begin
      @(posedge core_clk);
    end
    if (sweeps_done - count_before > 2 || sweeps_done - count_before < 1) begin
      fail($sformatf("%0d sweeps ended around a stall of four windows", sweeps_done - count_before));
    end
    host_steady();
    wait_sweeps(2);
    first_step_tolerance = FIRST_STEP_TOLERANCE;
    final_checks_now();
  endtask

  task automatic run_test(input string name);
    case (name)
      "workload": run_workload();
      "services", "metering", "aging", "backpressure": run_segments();
      "ring": run_ring();
      "core_reset": run_core_reset();
      "ring_reset": run_ring_reset();
      "reset_min": run_reset_min();
      "reset_read": run_reset_sweep(1'b0);
      "reset_write": run_reset_sweep(1'b1);
      "windows": run_windows();
      default: fail({"unknown run ", name});
    endcase
  endtask

  longint watchdog_cycles = 3_000_000;

  initial begin
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    load_case(test_name);
    if (errors == 0) begin
      fork
        begin
          run_test(test_name);
        end
        begin
          while (cycle < watchdog_cycles) begin
            @(posedge core_clk);
          end
          fail($sformatf("watchdog: run %s still going after %0d core cycles", test_name, watchdog_cycles));
        end
      join_any
      disable fork;
    end
    $display("records %0d, descriptors %0d, ring requests %0d, statistics reads %0d, frames passed %0d",
             records_checked, descriptors_sent, ring_requests, statistics_reads, frames_passed);
    $display("longest wait from a request's last byte to its response: %0d ring cycles", longest_response_wait);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
    end
    $finish;
  end

endmodule
