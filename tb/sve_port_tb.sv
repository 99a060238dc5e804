// Partition bench

`timescale 1ns / 1ps

module sve_port_tb;

  import sve_pkg::*;

  localparam int FIFO_DEPTH = 8;
  localparam int RESET_CYCLES = 16;
  localparam int ACK_TIMEOUT = 400;
  localparam int CREDIT_WAIT = 64;
  localparam int DESCRIPTORS = 900;
  localparam int PROFILED = 32;
  localparam int METERED = 4;
  localparam int METERED_FRAMES = 40;
  localparam int SWEEP_SPACING = 4;
  localparam logic [31:0] AGE_PERIOD_RESET = 32'd1 << 30;
  localparam longint WATCHDOG_CYCLES = 200_000;

  // ---------------------------------------------------------------------------
  // Ports

  logic core_clk = 1'b0;
  logic core_rst_n = 1'b1;
  logic desc_valid = 1'b0;
  logic [127:0] desc_data = '0;
  logic desc_credit;
  logic rpt_valid;
  logic [124:0] rpt_data;
  logic rpt_credit = 1'b0;
  logic cfg_valid = 1'b0;
  logic cfg_write = 1'b0;
  logic [2:0] cfg_table = '0;
  logic [7:0] cfg_index = '0;
  logic [63:0] cfg_wdata = '0;
  logic cfg_ack;
  logic [63:0] cfg_rdata;
  logic win_start = 1'b0;
  logic [15:0] win_number = '0;
  logic win_done;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [3:0] scan_in = '0;
  logic [3:0] scan_out;

  sve_port dut (
    .desc_valid  (desc_valid),
    .desc_data   (desc_data),
    .desc_credit (desc_credit),
    .rpt_valid   (rpt_valid),
    .rpt_data    (rpt_data),
    .rpt_credit  (rpt_credit),
    .cfg_valid   (cfg_valid),
    .cfg_write   (cfg_write),
    .cfg_table   (cfg_table),
    .cfg_index   (cfg_index),
    .cfg_wdata   (cfg_wdata),
    .cfg_ack     (cfg_ack),
    .cfg_rdata   (cfg_rdata),
    .win_start   (win_start),
    .win_number  (win_number),
    .win_done    (win_done),
    .core_clk    (core_clk),
    .core_rst_n  (core_rst_n),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // ---------------------------------------------------------------------------
  // Clock

  real period_ns = 1.111;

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

  // ---------------------------------------------------------------------------
  // Reporting

  int errors = 0;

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
  // Configuration as written; a reset touches no macro, so entries never
  // written hold no known value

  logic [63:0] profile_now [SERVICES];
  logic [63:0] thresholds_now [SERVICES];
  bit provisioned_now [SERVICES];
  bit thresholds_known [SERVICES];
  logic [31:0] age_period_now = AGE_PERIOD_RESET;

  initial begin
    for (int service = 0; service < SERVICES; service++) begin
      profile_now[service] = '0;
      thresholds_now[service] = '0;
      provisioned_now[service] = 1'b0;
      thresholds_known[service] = 1'b0;
    end
  end

  // ---------------------------------------------------------------------------
  // Core edge: request and descriptor drivers, monitors

  longint cycle = 0;
  bit in_reset = 1'b1;

  // request handed over by the sequencer, driven for exactly one cycle
  bit request_pending = 1'b0;
  bit request_write = 1'b0;
  logic [2:0] request_table = '0;
  logic [7:0] request_index = '0;
  logic [63:0] request_wdata = '0;
  int acks_expected = 0;
  int acks_seen = 0;
  logic [63:0] ack_data = '0;

  // rejected descriptors, and frames of the metered services ahead of them
  int credits = 0;
  int credit_pulses = 0;
  bit sending = 1'b0;
  int descriptors_sent = 0;
  logic [31:0] rx_time = 32'd5000;
  logic [127:0] metered_queue [$];

  // records
  int record_credits_given = 0;
  int records_seen = 0;
  logic [124:0] records [$];

  // A request lives for one cycle, so every field but cfg_valid carries noise
  // in every other cycle
  function automatic void drive_request();
    if (request_pending) begin
      cfg_valid <= 1'b1;
      cfg_write <= request_write;
      cfg_table <= request_table;
      cfg_index <= request_index;
      cfg_wdata <= request_wdata;
      request_pending = 1'b0;
    end else begin
      cfg_valid <= 1'b0;
      cfg_write <= 1'($urandom);
      cfg_table <= 3'($urandom);
      cfg_index <= 8'($urandom);
      cfg_wdata <= {$urandom, $urandom};
    end
  endfunction

  // Pick a descriptor that the partition must reject: an unprovisioned
  // service, an index out of range, or reserved bits set
  function automatic logic [127:0] rejected_descriptor();
    logic [7:0] service;
    logic [7:0] reserved;
    logic [13:0] length;
    reserved = 8'd0;
    case ($urandom_range(2))
      0: service = 8'($urandom_range(SERVICES - 1, PROFILED));
      1: service = 8'($urandom_range(255, SERVICES));
      default: begin
        service = 8'($urandom_range(SERVICES - 1));
        reserved = 8'(1 << $urandom_range(7));
      end
    endcase
    length = 14'($urandom_range(1500, 64));
    rx_time = rx_time + 32'($urandom_range(40));
    return {rx_time, rx_time - 32'd900, 32'(descriptors_sent), reserved, length, 2'($urandom), service};
  endfunction

  function automatic void drive_descriptor();
    if (desc_credit === 1'b1) begin
      credits++;
      credit_pulses++;
      if (credits > FIFO_DEPTH) begin
        fail("desc_credit returned more credits than the FIFO has entries");
      end
    end
    if (credits > 0 && metered_queue.size() != 0) begin
      desc_valid <= 1'b1;
      desc_data <= metered_queue.pop_front();
      credits--;
    end else if (sending && credits > 0 && descriptors_sent < DESCRIPTORS && $urandom_range(3) != 0) begin
      desc_valid <= 1'b1;
      desc_data <= rejected_descriptor();
      credits--;
      descriptors_sent++;
    end else begin
      desc_valid <= 1'b0;
      desc_data <= {$urandom, $urandom, $urandom, $urandom};
    end
  endfunction

  function automatic void watch_outputs();
    if (cfg_ack === 1'b1) begin
      acks_seen++;
      ack_data = cfg_rdata;
      if (acks_seen > acks_expected) begin
        fail($sformatf("cfg_ack with no request waiting (%0d acks for %0d requests)", acks_seen,
                       acks_expected));
      end
    end else if (cfg_ack !== 1'b0 || cfg_rdata !== 64'd0) begin
      fail($sformatf("cfg_ack %b with cfg_rdata %h", cfg_ack, cfg_rdata));
    end
    if (rpt_valid === 1'b1) begin
      records.push_back(rpt_data);
      records_seen++;
      if (records_seen > record_credits_given) begin
        fail("a record was sent without a credit");
      end
    end else if (rpt_valid !== 1'b0) begin
      fail($sformatf("rpt_valid is %b", rpt_valid));
    end
  endfunction

  always @(posedge core_clk) begin
    cycle++;
    if (in_reset) begin
      credits = 0;
      desc_valid <= 1'b0;
      cfg_valid <= 1'b0;
    end else begin
      watch_outputs();
      drive_request();
      drive_descriptor();
    end
  end

  // ---------------------------------------------------------------------------
  // Statistics of the metered services, every frame green

  typedef struct packed {
    logic [28:0] frames;
    logic [34:0] bytes;
    logic [31:0] ftd_min;
    logic [31:0] ftd_max;
    logic [63:0] ftd_sum;
    logic [31:0] fdv_max;
    logic [31:0] previous_ftd;
    logic previous_valid;
    logic [31:0] expected;
    logic [21:0] lost;
    logic [9:0] reordered;
  } tally_t;

  tally_t tally [METERED];

  function automatic void count_frame(int service, logic [31:0] sequence_number, logic [13:0] length,
                                      logic [31:0] ftd);
    logic [31:0] distance;
    logic [31:0] variation;
    if (tally[service].frames == 0) begin
      tally[service].expected = sequence_number;
      tally[service].ftd_min = '1;
    end
    tally[service].frames++;
    tally[service].bytes += 35'(length);
    tally[service].ftd_sum += 64'(ftd);
    if (ftd < tally[service].ftd_min) begin
      tally[service].ftd_min = ftd;
    end
    if (ftd > tally[service].ftd_max) begin
      tally[service].ftd_max = ftd;
    end
    if (tally[service].previous_valid) begin
      variation = ftd > tally[service].previous_ftd ? ftd - tally[service].previous_ftd
                                                    : tally[service].previous_ftd - ftd;
      if (variation > tally[service].fdv_max) begin
        tally[service].fdv_max = variation;
      end
    end
    tally[service].previous_ftd = ftd;
    tally[service].previous_valid = 1'b1;
    distance = sequence_number - tally[service].expected;
    if (distance[31]) begin
      tally[service].reordered++;
      if (tally[service].lost != 0) begin
        tally[service].lost--;
      end
    end else begin
      tally[service].lost += 22'(distance);
      tally[service].expected = sequence_number + 32'd1;
    end
  endfunction

  function automatic logic [63:0] tally_word(int service, logic [2:0] table_number);
    case (table_number)
      TABLE_GREEN: return {tally[service].bytes, tally[service].frames};
      TABLE_YELLOW: return 64'd0;
      TABLE_DELAY_EXTREMES: return {tally[service].ftd_max, tally[service].ftd_min};
      TABLE_DELAY_SUM: return tally[service].ftd_sum;
      default: return {tally[service].reordered, tally[service].lost, tally[service].expected};
    endcase
  endfunction

  // ---------------------------------------------------------------------------
  // Sequencing, on the falling edge so that the drivers see settled requests

  task automatic wait_cycles(input int count);
    repeat (count) @(negedge core_clk);
  endtask

  task automatic request(input bit write, input logic [2:0] table_number, input logic [7:0] index,
                         input logic [63:0] data, output logic [63:0] result);
    int waited;
    @(negedge core_clk);
    request_write = write;
    request_table = table_number;
    request_index = index;
    request_wdata = data;
    request_pending = 1'b1;
    acks_expected++;
    waited = 0;
    while (acks_seen < acks_expected && waited < ACK_TIMEOUT) begin
      @(negedge core_clk);
      waited++;
    end
    if (acks_seen < acks_expected) begin
      fail($sformatf("no cfg_ack %0d cycles after a request (write %0d table %0d index %0d)", ACK_TIMEOUT,
                     write, table_number, index));
      acks_expected = acks_seen;
    end
    result = ack_data;
    wait_cycles($urandom_range(4));
  endtask

  task automatic write_word(input logic [2:0] table_number, input logic [7:0] index, input logic [63:0] data);
    logic [63:0] result;
    request(1'b1, table_number, index, data, result);
    if (table_number == TABLE_PROFILE) begin
      profile_now[index] = data;
      provisioned_now[index] = 1'b1;
    end else if (table_number == TABLE_THRESHOLD) begin
      thresholds_now[index] = data;
      thresholds_known[index] = 1'b1;
    end else if (index == REG_AGE_PERIOD) begin
      age_period_now = data[31:0] == 32'd0 ? 32'd1 : data[31:0];
    end
  endtask

  task automatic read_word(input logic [2:0] table_number, input logic [7:0] index, input logic [63:0] expected);
    logic [63:0] result;
    request(1'b0, table_number, index, 64'd0, result);
    if (result !== expected) begin
      fail($sformatf("read of table %0d index %0d gave %h, expected %h", table_number, index, result, expected));
    end
  endtask

  // Start values of a service that has met no frame
  function automatic logic [63:0] start_word(logic [2:0] table_number);
    return table_number == TABLE_DELAY_EXTREMES ? 64'h0000_0000_FFFF_FFFF : 64'd0;
  endfunction

  // A profile word with any field values; the upper bit is stored and read back
  function automatic logic [63:0] any_profile();
    logic [63:0] word;
    word = {$urandom, $urandom};
    word[62] = $urandom_range(3) != 0;
    return word;
  endfunction

  // Thresholds, some with no information-rate objective
  function automatic logic [63:0] any_thresholds();
    logic [63:0] word;
    word = {$urandom, $urandom};
    if ($urandom_range(2) == 0) begin
      word[63:48] = 16'd0;
    end
    return word;
  endfunction

  task automatic reset_partition();
    in_reset = 1'b1;
    core_rst_n = 1'b0;
    wait_cycles(RESET_CYCLES);
    core_rst_n = 1'b1;
    @(negedge core_clk);
    in_reset = 1'b0;
  endtask

  task automatic configure_under_traffic();
    int order [$];
    note($sformatf("profiles for %0d services, thresholds for more, while rejected descriptors flow", PROFILED));
    for (int service = 0; service < SERVICES; service++) begin
      order.push_back(service);
    end
    order.shuffle();
    sending = 1'b1;
    foreach (order[position]) begin
      int service;
      service = order[position];
      if (service < PROFILED || $urandom_range(1) == 0) begin
        write_word(TABLE_THRESHOLD, 8'(service), any_thresholds());
      end
      if (service < PROFILED) begin
        write_word(TABLE_PROFILE, 8'(service), any_profile());
      end
      if (service < PROFILED && $urandom_range(2) == 0) begin
        read_word(TABLE_PROFILE, 8'(service), profile_now[service]);
      end
      if ($urandom_range(3) == 0) begin
        logic [2:0] table_number;
        table_number = 3'($urandom_range(7, 3));
        read_word(table_number, 8'(service), start_word(table_number));
      end
    end

    note("a second round of writes over the first, each read back at once");
    for (int round = 0; round < 48; round++) begin
      int service;
      service = $urandom_range(SERVICES - 1);
      if (service < PROFILED && $urandom_range(1) == 0) begin
        write_word(TABLE_PROFILE, 8'(service), any_profile());
        read_word(TABLE_PROFILE, 8'(service), profile_now[service]);
      end else begin
        write_word(TABLE_THRESHOLD, 8'(service), any_thresholds());
        read_word(TABLE_THRESHOLD, 8'(service), thresholds_now[service]);
      end
    end

    note("port registers");
    read_word(TABLE_PORT, REG_AGE_PERIOD, {32'd0, age_period_now});
    write_word(TABLE_PORT, REG_AGE_PERIOD, {$urandom, $urandom});
    read_word(TABLE_PORT, REG_AGE_PERIOD, {32'd0, age_period_now});
    write_word(TABLE_PORT, REG_AGE_PERIOD, 64'd0);
    read_word(TABLE_PORT, REG_AGE_PERIOD, 64'd1);
    write_word(TABLE_PORT, REG_AGE_PERIOD, 64'(AGE_PERIOD_RESET));
    read_word(TABLE_PORT, 8'd9, 64'd0);
    write_word(TABLE_PORT, REG_RED_FRAMES, {$urandom, $urandom});
    read_word(TABLE_PORT, REG_RED_FRAMES, 64'd0);
  endtask

  // Open profiles, so that every frame of a fresh service is green; one gap
  // in the numbers and one late frame give the loss word two counts
  task automatic meter();
    logic [63:0] open_profile;
    logic [31:0] first [METERED];
    longint limit;
    note($sformatf("%0d frames on each of services 0 to %0d, all green", METERED_FRAMES, METERED - 1));
    open_profile = {1'b0, 1'b1, 1'b0, 1'b0, 14'd0, 14'd16383, 16'd0, 16'hFFFF};
    for (int service = 0; service < METERED; service++) begin
      write_word(TABLE_PROFILE, 8'(service), open_profile);
      tally[service] = '0;
      first[service] = $urandom;
    end
    @(negedge core_clk);
    for (int frame = 0; frame < METERED_FRAMES; frame++) begin
      for (int service = 0; service < METERED; service++) begin
        logic [31:0] sequence_number;
        logic [13:0] length;
        logic [31:0] ftd;
        sequence_number = first[service] + 32'(frame);
        if (frame >= METERED_FRAMES / 2) begin
          sequence_number += 32'd3;
        end
        if (frame == METERED_FRAMES - 1) begin
          sequence_number = first[service] + 32'd1;
        end
        length = 14'($urandom_range(1500, 64));
        ftd = 32'($urandom_range(5000, 500));
        rx_time = rx_time + 32'($urandom_range(30));
        metered_queue.push_back({rx_time, rx_time - ftd, sequence_number, 8'd0, length, 2'($urandom),
                                 8'(service)});
        count_frame(service, sequence_number, length, ftd);
      end
    end
    limit = cycle + 40 * METERED * METERED_FRAMES;
    while (metered_queue.size() != 0 && cycle < limit) begin
      @(negedge core_clk);
    end
  endtask

  task automatic check_tables();
    longint limit;
    note("every table read back once the descriptors are in");
    limit = cycle + 20 * DESCRIPTORS;
    while ((descriptors_sent < DESCRIPTORS || credits != FIFO_DEPTH) && cycle < limit) begin
      @(negedge core_clk);
    end
    sending = 1'b0;
    wait_cycles(32);
    if (credits != FIFO_DEPTH) begin
      fail($sformatf("%0d of %0d credits home after the descriptors", credits, FIFO_DEPTH));
    end
    read_word(TABLE_PORT, REG_REJECTED, 64'(descriptors_sent));
    read_word(TABLE_PORT, REG_RED_FRAMES, 64'd0);
    for (int round = 0; round < 2; round++) begin
      for (int service = 0; service < METERED; service++) begin
        int tables [$];
        tables = '{3, 4, 5, 6, 7};
        tables.shuffle();
        foreach (tables[index]) begin
          read_word(3'(tables[index]), 8'(service), tally_word(service, 3'(tables[index])));
        end
      end
    end
    for (int service = 0; service < SERVICES; service++) begin
      if (provisioned_now[service]) begin
        read_word(TABLE_PROFILE, 8'(service), profile_now[service]);
      end
      if (thresholds_known[service]) begin
        read_word(TABLE_THRESHOLD, 8'(service), thresholds_now[service]);
      end
    end
  endtask

  // One sweep: a record per service in order, the metered services' from
  // their frames and every other one fresh
  task automatic sweep();
    logic [15:0] number;
    longint limit;
    longint previous_length;
    number = 16'($urandom);
    note($sformatf("window boundary %0d, records with one credit at a time", number));
    if (win_done !== 1'b1) begin
      fail("win_done is low before the first boundary");
    end
    @(negedge core_clk);
    win_start = 1'b1;
    win_number = number;
    @(negedge core_clk);
    win_start = 1'b0;
    win_number = 16'($urandom);
    limit = cycle + 64 * SERVICES + 400;
    while (records_seen < SERVICES && cycle < limit) begin
      if (records_seen == record_credits_given) begin
        rpt_credit = 1'b1;
        record_credits_given++;
      end else begin
        rpt_credit = 1'b0;
      end
      @(negedge core_clk);
    end
    rpt_credit = 1'b0;
    wait_cycles(40);
    if (records.size() != SERVICES) begin
      fail($sformatf("%0d records for %0d services", records.size(), SERVICES));
    end
    if (win_done !== 1'b1) begin
      fail("win_done is low after the last record");
    end
    previous_length = -SWEEP_SPACING;
    foreach (records[service]) begin
      logic [124:0] record;
      logic [124:0] expected;
      bit active;
      record = records[service];
      active = provisioned_now[service] && profile_now[service][62];
      expected = '0;
      expected[7:0] = 8'(service);
      expected[55:24] = record[55:24];
      expected[117] = active;
      expected[118] = active;
      expected[119] = active;
      expected[120] = active && thresholds_now[service][63:48] == 16'd0;
      expected[121] = active;
      expected[124] = 1'b1;
      if (service < METERED) begin
        logic [63:0] thresholds;
        thresholds = thresholds_now[service];
        expected[84:56] = tally[service].frames;
        expected[106:85] = tally[service].lost;
        expected[116:107] = tally[service].reordered;
        expected[117] = (128'(tally[service].lost) << 24)
                        <= 128'(thresholds[15:0]) * (128'(tally[service].frames) + 128'(tally[service].lost));
        expected[118] = 128'(tally[service].ftd_sum) <= 128'(thresholds[31:16]) * 128'd256 * 128'(tally[service].frames);
        expected[119] = 128'(tally[service].fdv_max) <= 128'(thresholds[47:32]) * 128'd256;
        expected[120] = 128'(tally[service].bytes) * 128'd1024 >= 128'(thresholds[63:48]) * 128'(record[55:24]);
        expected[124] = 1'b0;
      end
      if (record !== expected) begin
        fail($sformatf("record %h, expected %h", record, expected));
      end
      if (longint'(record[55:24]) < previous_length + SWEEP_SPACING) begin
        fail($sformatf("service %0d closed its window %0d cycles after service %0d", service,
                       longint'(record[55:24]) - previous_length, service - 1));
      end
      previous_length = longint'(record[55:24]);
    end
  endtask

  // Two green-marked frames at one time on a color-aware service that never
  // refills. The second overflows the committed bucket of 64 bytes and fits
  // the excess bucket of 256, so it must be yellow.
  localparam int SPILL_SERVICE = 5;
  localparam logic [63:0] SPILL_PROFILE = (64'd1 << 62) | (64'd1 << 60) | (64'd4 << 46) | (64'd1 << 32);

  task automatic check_counter(input logic [2:0] table_number, input logic [7:0] index,
                               input logic [63:0] expected, input string what);
    logic [63:0] result;
    request(1'b0, table_number, index, 64'd0, result);
    if (result !== expected) begin
      fail($sformatf("%s: table %0d index %0d reads %h, expected %h", what, table_number, index, result,
                     expected));
    end
  endtask

  task automatic green_spill();
    longint limit;
    note($sformatf("two green-marked 64-byte frames on color-aware service %0d, CBS 1, EBS 4, no refill",
                   SPILL_SERVICE));
    reset_partition();
    wait_cycles(CREDIT_WAIT);
    write_word(TABLE_PROFILE, 8'(SPILL_SERVICE), SPILL_PROFILE);
    for (int frame = 0; frame < 2; frame++) begin
      metered_queue.push_back({32'd100, 32'd0, 32'(frame), 8'd0, 14'd64, 2'd0, 8'(SPILL_SERVICE)});
    end
    limit = cycle + 400;
    while ((metered_queue.size() != 0 || credits != FIFO_DEPTH) && cycle < limit) begin
      @(negedge core_clk);
    end
    wait_cycles(16);
    check_counter(TABLE_GREEN, 8'(SPILL_SERVICE), {35'd64, 29'd1}, "first frame green");
    check_counter(TABLE_YELLOW, 8'(SPILL_SERVICE), {35'd64, 29'd1}, "second frame yellow");
    check_counter(TABLE_PORT, REG_RED_FRAMES, 64'd0, "no red frame");
    check_counter(TABLE_PORT, REG_REJECTED, 64'd0, "no rejected descriptor");
  endtask

  // ---------------------------------------------------------------------------
  // Run

  function automatic void finish_run();
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
    end
    $finish;
  endfunction

  always @(posedge core_clk) begin
    if (cycle == WATCHDOG_CYCLES) begin
      fail($sformatf("watchdog: still going after %0d cycles", WATCHDOG_CYCLES));
      finish_run();
    end
  end

  initial begin
    int seed;
    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
    end
    wait_cycles(3);
    note("core reset");
    reset_partition();
    wait_cycles(CREDIT_WAIT);
    if (credit_pulses != FIFO_DEPTH) begin
      fail($sformatf("%0d credit pulses after reset, expected %0d", credit_pulses, FIFO_DEPTH));
    end
    configure_under_traffic();
    meter();
    check_tables();
    sweep();
    green_spill();
    note($sformatf("%0d requests, %0d descriptors rejected, %0d records", acks_expected, descriptors_sent,
                   records_seen));
    finish_run();
  end

endmodule
