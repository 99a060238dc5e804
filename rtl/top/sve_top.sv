// Nabeul-SVE top

module sve_top
  import sve_pkg::*;
(
  // clocks and resets
  input  logic                          core_clk,
  input  logic                          core_rst_n,
  input  logic                          ring_clk,
  input  logic                          ring_rst_n,

  // south descriptor buses
  input  logic [PORTS-1:0]              desc_valid,
  input  logic [PORTS*DESC_WIDTH-1:0]   desc_data,
  output logic [PORTS-1:0]              desc_credit,

  // north report stream
  output logic                          rpt_valid,
  output logic [127:0]                  rpt_data,
  input  logic                          rpt_ready,

  // west management ring
  input  logic [7:0]                    ring_in_data,
  input  logic                          ring_in_frame,
  output logic [7:0]                    ring_out_data,
  output logic                          ring_out_frame,

  // test
  input  logic                          scan_en,
  input  logic                          test_mode,
  input  logic [PORTS:0]                scan_in,
  output logic [PORTS:0]                scan_out
);

  logic                          core_reset_sync_n;
  logic                          core_reset_n;
  logic                          ring_reset_n;

  logic                          req;
  logic [7:0]                    req_command;
  logic [7:0]                    req_index;
  logic [63:0]                   req_wdata;
  logic                          ack;
  logic [1:0]                    ack_status;
  logic [63:0]                   ack_rdata;

  logic                          issue_valid;
  logic [2:0]                    issue_port;
  logic                          request_write;
  logic [2:0]                    request_table;
  logic [7:0]                    request_index;
  logic [63:0]                   request_wdata;
  logic                          response_ack;
  logic [63:0]                   response_rdata;

  logic                          window_write;
  logic [31:0]                   window_length;
  logic                          window_start;
  logic [15:0]                   window_number;
  logic                          all_done;

  logic [PORTS-1:0]              port_desc_valid;
  logic [PORTS-1:0][127:0]       port_desc_data;
  logic [PORTS-1:0]              port_desc_credit;
  logic [PORTS-1:0]              port_rpt_valid;
  logic [PORTS-1:0][124:0]       port_rpt_data;
  logic [PORTS-1:0]              port_rpt_credit;
  logic [PORTS-1:0]              cfg_valid;
  logic [PORTS-1:0]              cfg_write;
  logic [PORTS-1:0][2:0]         cfg_table;
  logic [PORTS-1:0][7:0]         cfg_index;
  logic [PORTS-1:0][63:0]        cfg_wdata;
  logic [PORTS-1:0]              cfg_ack;
  logic [PORTS-1:0][63:0]        cfg_rdata;
  logic [PORTS-1:0]              win_start;
  logic [PORTS-1:0][15:0]        win_number;
  logic [PORTS-1:0]              win_done;
  logic [PORTS-1:0][3:0]         port_scan_out;

  // Synchronize the resets
  sve_reset_sync u_core_reset_sync (
    .clk         (core_clk),
    .async_rst_n (core_rst_n),
    .sync_rst_n  (core_reset_sync_n)
  );

  // Register the core reset once more. Every register below loads the
  // synchronized reset in the same cycle, so the reset reaches every block
  // on the same edge as from one register; each copy can stand next to what
  // it resets, where one register for the whole row missed setup at the
  // row's ends and in the west column (design review, layout finding L18).
  // core_reset_n serves the ring station, the window broadcast and the
  // record merge, cfg_reset_q the configuration master and the window
  // sequencer in the west column, and gen_port[p].port_reset_q partition p,
  // its south stage and the configuration pipeline's registers at it.
  logic                          cfg_reset_q;
  logic [PORTS-1:0]              port_reset_n;

  always_ff @(posedge core_clk) begin
    core_reset_n <= core_reset_sync_n;
  end

  always_ff @(posedge core_clk) begin
    cfg_reset_q <= core_reset_sync_n;
  end

  sve_reset_sync u_ring_reset_sync (
    .clk         (ring_clk),
    .async_rst_n (ring_rst_n),
    .sync_rst_n  (ring_reset_n)
  );

  // Ring station
  sve_ring_station u_ring_station (
    .clk            (ring_clk),
    .rst_n          (ring_reset_n),
    .scan_en        (scan_en),
    .ring_in_data   (ring_in_data),
    .ring_in_frame  (ring_in_frame),
    .ring_out_data  (ring_out_data),
    .ring_out_frame (ring_out_frame),
    .req            (req),
    .req_command    (req_command),
    .req_index      (req_index),
    .req_wdata      (req_wdata),
    .ack            (ack),
    .ack_status     (ack_status),
    .ack_rdata      (ack_rdata),
    .core_reset_n   (core_reset_n)
  );

  // Configuration bus
  sve_cfg_master u_cfg_master (
    .clk            (core_clk),
    .rst_n          (cfg_reset_q),
    .scan_en        (scan_en),
    .req            (req),
    .req_command    (req_command),
    .req_index      (req_index),
    .req_wdata      (req_wdata),
    .ack            (ack),
    .ack_status     (ack_status),
    .ack_rdata      (ack_rdata),
    .issue_valid    (issue_valid),
    .issue_port     (issue_port),
    .request_write  (request_write),
    .request_table  (request_table),
    .request_index  (request_index),
    .request_wdata  (request_wdata),
    .response_ack   (response_ack),
    .response_rdata (response_rdata),
    .window_write   (window_write),
    .window_length  (window_length)
  );

  sve_cfg_pipeline u_cfg_pipeline (
    .clk            (core_clk),
    .rst_n          (port_reset_n),
    .issue_valid    (issue_valid),
    .issue_port     (issue_port),
    .request_write  (request_write),
    .request_table  (request_table),
    .request_index  (request_index),
    .request_wdata  (request_wdata),
    .response_ack   (response_ack),
    .response_rdata (response_rdata),
    .cfg_valid      (cfg_valid),
    .cfg_write      (cfg_write),
    .cfg_table      (cfg_table),
    .cfg_index      (cfg_index),
    .cfg_wdata      (cfg_wdata),
    .cfg_ack        (cfg_ack),
    .cfg_rdata      (cfg_rdata)
  );

  // Window sequencer
  sve_window_sequencer u_window_sequencer (
    .clk           (core_clk),
    .rst_n         (cfg_reset_q),
    .window_write  (window_write),
    .window_wdata  (request_wdata[31:0]),
    .window_length (window_length),
    .all_done      (all_done),
    .start         (window_start),
    .number        (window_number)
  );

  sve_window_broadcast u_window_broadcast (
    .clk        (core_clk),
    .rst_n      (core_reset_n),
    .start      (window_start),
    .number     (window_number),
    .all_done   (all_done),
    .win_start  (win_start),
    .win_number (win_number),
    .win_done   (win_done)
  );

  // Record merge
  sve_merge_tree u_merge (
    .clk             (core_clk),
    .rst_n           (core_reset_n),
    .scan_en         (scan_en),
    .port_rpt_valid  (port_rpt_valid),
    .port_rpt_data   (port_rpt_data),
    .port_rpt_credit (port_rpt_credit),
    .rpt_valid       (rpt_valid),
    .rpt_data        (rpt_data),
    .rpt_ready       (rpt_ready)
  );

  // Partitions and south registers
  for (genvar p = 0; p < PORTS; p++) begin : gen_port
    // The core reset's register for this partition (see above)
    logic port_reset_q;

    always_ff @(posedge core_clk) begin
      port_reset_q <= core_reset_sync_n;
    end

    assign port_reset_n[p] = port_reset_q;

    sve_south_stage u_south (
      .clk              (core_clk),
      .rst_n            (port_reset_q),
      .desc_valid       (desc_valid[p]),
      .desc_data        (desc_data[DESC_WIDTH*p +: DESC_WIDTH]),
      .desc_credit      (desc_credit[p]),
      .port_desc_valid  (port_desc_valid[p]),
      .port_desc_data   (port_desc_data[p]),
      .port_desc_credit (port_desc_credit[p])
    );

    sve_port u_port (
      .core_clk    (core_clk),
      .core_rst_n  (port_reset_q),
      .desc_valid  (port_desc_valid[p]),
      .desc_data   (port_desc_data[p]),
      .desc_credit (port_desc_credit[p]),
      .rpt_valid   (port_rpt_valid[p]),
      .rpt_data    (port_rpt_data[p]),
      .rpt_credit  (port_rpt_credit[p]),
      .cfg_valid   (cfg_valid[p]),
      .cfg_write   (cfg_write[p]),
      .cfg_table   (cfg_table[p]),
      .cfg_index   (cfg_index[p]),
      .cfg_wdata   (cfg_wdata[p]),
      .cfg_ack     (cfg_ack[p]),
      .cfg_rdata   (cfg_rdata[p]),
      .win_start   (win_start[p]),
      .win_number  (win_number[p]),
      .win_done    (win_done[p]),
      .scan_en     (scan_en),
      .test_mode   (test_mode),
      .scan_in     ({port_scan_out[p][2:0], scan_in[p]}),
      .scan_out    (port_scan_out[p])
    );

    assign scan_out[p] = port_scan_out[p][3];
  end

  // Leave chain 8 to scan insertion, which stitches the ring-domain flops
  assign scan_out[PORTS] = 1'b0;

endmodule
