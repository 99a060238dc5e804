// Configuration broadcast and response chain

module sve_cfg_pipeline
  import sve_pkg::*;
(
  input  logic                   clk,
  // The core reset, one copy per partition, equal in every cycle: the
  // registers at partition p take copy p, so that no copy crosses the row
  input  logic [PORTS-1:0]       rst_n,

  // request from the master
  input  logic                   issue_valid,
  input  logic [2:0]             issue_port,
  input  logic                   request_write,
  input  logic [2:0]             request_table,
  input  logic [7:0]             request_index,
  input  logic [63:0]            request_wdata,

  // response to the master
  output logic                   response_ack,
  output logic [63:0]            response_rdata,

  // partitions
  output logic [PORTS-1:0]       cfg_valid,
  output logic [PORTS-1:0]       cfg_write,
  output logic [PORTS-1:0][2:0]  cfg_table,
  output logic [PORTS-1:0][7:0]  cfg_index,
  output logic [PORTS-1:0][63:0] cfg_wdata,
  input  logic [PORTS-1:0]       cfg_ack,
  input  logic [PORTS-1:0][63:0] cfg_rdata
);

  logic [PORTS-2:0]       stage_valid;
  logic [PORTS-2:0][2:0]  stage_port;
  logic [PORTS-1:1]       stage_write;
  logic [PORTS-1:1][2:0]  stage_table;
  logic [PORTS-1:1][7:0]  stage_index;
  logic [PORTS-1:1][63:0] stage_wdata;
  logic [PORTS-1:0]       chain_ack;
  logic [PORTS-1:0][63:0] chain_rdata;

  // Carry the request east, one partition per cycle. Partition 0 stands
  // next to the master and takes the held fields directly.
  always_ff @(posedge clk) begin
    if (!rst_n[0]) begin
      stage_valid[0] <= 1'b0;
      cfg_valid[0] <= 1'b0;
    end else begin
      stage_valid[0] <= issue_valid;
      cfg_valid[0] <= issue_valid && (issue_port == 3'd0);
    end
  end

  for (genvar p = 1; p < PORTS; p++) begin : gen_valid
    always_ff @(posedge clk) begin
      if (!rst_n[p]) begin
        cfg_valid[p] <= 1'b0;
      end else begin
        cfg_valid[p] <= stage_valid[p-1] && (stage_port[p-1] == 3'(p));
      end
    end

    if (p < PORTS - 1) begin : gen_stage
      always_ff @(posedge clk) begin
        if (!rst_n[p]) begin
          stage_valid[p] <= 1'b0;
        end else begin
          stage_valid[p] <= stage_valid[p-1];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    stage_port <= {stage_port[PORTS-3:0], issue_port};
    stage_write <= {stage_write[PORTS-2:1], request_write};
    stage_table <= {stage_table[PORTS-2:1], request_table};
    stage_index <= {stage_index[PORTS-2:1], request_index};
    stage_wdata <= {stage_wdata[PORTS-2:1], request_wdata};
  end

  assign cfg_write = {stage_write, request_write};
  assign cfg_table = {stage_table, request_table};
  assign cfg_index = {stage_index, request_index};
  assign cfg_wdata = {stage_wdata, request_wdata};

  // OR the responses west, one partition per cycle. A partition drives
  // rdata 0 without ack, so the chain needs no select.
  logic [PORTS-1:0] chain_ack_next;

  assign chain_ack_next = cfg_ack | {1'b0, chain_ack[PORTS-1:1]};

  for (genvar p = 0; p < PORTS; p++) begin : gen_ack
    always_ff @(posedge clk) begin
      if (!rst_n[p]) begin
        chain_ack[p] <= 1'b0;
      end else begin
        chain_ack[p] <= chain_ack_next[p];
      end
    end
  end

  always_ff @(posedge clk) begin
    chain_rdata <= cfg_rdata | {64'd0, chain_rdata[PORTS-1:1]};
  end

  assign response_ack = chain_ack[0];
  assign response_rdata = chain_rdata[0];

endmodule
