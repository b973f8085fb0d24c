// Partition register block with the access port of the pattern table.
module member_cfg #(
  parameter int DEPTH = 8
) (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        cfg_valid,
  input  logic        cfg_write,
  input  logic [11:0] cfg_addr,
  input  logic [31:0] cfg_wdata,
  output logic [31:0] cfg_rdata,
  output logic        cfg_rvalid,

  input  logic        locked,
  input  logic [7:0]  lock_offset,
  input  logic        lock_lost,
  output logic        table_enable,

  output logic        table_write,
  output logic [3:0]  table_entry,
  output logic [5:0]  table_register,
  output logic [31:0] table_wdata,
  input  logic [31:0] table_rdata
);

  // REQUEST REGISTER

  logic        request_valid;
  logic        request_write;
  logic [11:0] request_address;
  logic [31:0] request_wdata;

  always_ff @(posedge clk) begin
    if (!rst_n)
      request_valid <= 1'b0;
    else
      request_valid <= cfg_valid;
  end

  always_ff @(posedge clk) begin
    if (cfg_valid) begin
      request_write   <= cfg_write;
      request_address <= cfg_addr;
      request_wdata   <= cfg_wdata;
    end
  end

  // DECODE

  logic [5:0] block;
  logic       table_hit;
  logic       local_hit;
  logic       write_strobe;
  logic       read_strobe;

  // Entry e occupies the 64-register block 4 + e
  assign block     = request_address[11:6];
  assign table_hit = block >= 6'd4 && block < 6'(4 + DEPTH);
  assign local_hit = request_address[11:2] == 10'd0;

  assign write_strobe = request_valid & request_write;
  assign read_strobe  = request_valid & !request_write;

  assign table_write    = write_strobe & table_hit;
  assign table_entry    = 4'(block - 6'd4);
  assign table_register = request_address[5:0];
  assign table_wdata    = request_wdata;

  // LOCAL REGISTERS

  logic [15:0] losses;

  always_ff @(posedge clk) begin
    if (!rst_n)
      table_enable <= 1'b0;
    else if (write_strobe && local_hit && request_address[1:0] == 2'd1)
      table_enable <= request_wdata[0];
  end

  // A loss in the cycle of the clearing write is kept, so none goes uncounted.
  always_ff @(posedge clk) begin
    if (!rst_n)
      losses <= 16'd0;
    else if (write_strobe && local_hit && request_address[1:0] == 2'd3)
      losses <= {15'd0, lock_lost};
    else if (lock_lost && losses != 16'hFFFF)
      losses <= losses + 16'd1;
  end

  // READ DATA

  logic [31:0] read_value;

  always_comb begin
    read_value = '0;
    if (table_hit)
      read_value = table_rdata;
    else if (local_hit) begin
      case (request_address[1:0])
        2'd0: read_value = 32'(DEPTH);
        2'd1: read_value = {31'd0, table_enable};
        2'd2: read_value = {16'd0, lock_offset, 7'd0, locked};
        2'd3: read_value = {16'd0, losses};
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      cfg_rvalid <= 1'b0;
    else
      cfg_rvalid <= read_strobe;
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      cfg_rdata <= 32'd0;
    else if (read_strobe)
      cfg_rdata <= read_value;
  end

endmodule
