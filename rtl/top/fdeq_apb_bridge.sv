module fdeq_apb_bridge (
  input  logic        pclk,
  input  logic        rst_n,

  input  logic        psel,
  input  logic        penable,
  input  logic        pwrite,
  input  logic [9:0]  paddr,
  input  logic [31:0] pwdata,
  output logic [31:0] prdata,
  output logic        pready,
  output logic        pslverr,

  input  logic        core_rst_n,
  output logic        request,
  output logic        request_write,
  output logic [9:0]  request_address,
  output logic [31:0] request_wdata,
  input  logic        acknowledge,
  input  logic        acknowledge_error,
  input  logic [31:0] acknowledge_rdata
);

  logic [34:0] response_bus;
  logic [34:0] response_sync;
  logic        core_ready;
  logic        acknowledge_level;
  logic        acknowledge_delayed;
  logic        acknowledge_steady;
  logic        access;
  logic        start;

  // response and core reset from clk
  assign response_bus = {core_rst_n, acknowledge, acknowledge_error, acknowledge_rdata};

  for (genvar i = 0; i < 35; i++) begin : g_response_sync
    fdeq_sync u_sync (
      .clk      (pclk),
      .data_in  (response_bus[i]),
      .data_out (response_sync[i])
    );
  end

  assign core_ready = response_sync[34];
  assign acknowledge_level = response_sync[33];

  // the acknowledge must be seen twice, so that the response fields have settled
  always_ff @(posedge pclk) begin
    if (!rst_n) begin
      acknowledge_delayed <= 1'b0;
    end else begin
      acknowledge_delayed <= acknowledge_level;
    end
  end

  assign acknowledge_steady = acknowledge_level & acknowledge_delayed;

  // a new request waits for the acknowledge of the last one to fall
  assign access = psel & penable & ~pready;
  assign start = access & ~request & core_ready & ~acknowledge_level & ~acknowledge_delayed;

  always_ff @(posedge pclk) begin
    if (!rst_n) begin
      request <= 1'b0;
      pready <= 1'b0;
      pslverr <= 1'b0;
      prdata <= 32'd0;
    end else begin
      pready <= 1'b0;
      pslverr <= 1'b0;
      prdata <= 32'd0;
      if (!request) begin
        if (access && !core_ready) begin
          pready <= 1'b1;
          pslverr <= 1'b1;
        end else if (start) begin
          request <= 1'b1;
        end
      end else if (!core_ready) begin
        request <= 1'b0;
        pready <= 1'b1;
        pslverr <= 1'b1;
      end else if (acknowledge_steady) begin
        request <= 1'b0;
        pready <= 1'b1;
        pslverr <= response_sync[32];
        prdata <= response_sync[31:0];
      end
    end
  end

  // held for the whole handshake
  always_ff @(posedge pclk) begin
    if (start) begin
      request_write <= pwrite;
      request_address <= paddr;
      request_wdata <= pwdata;
    end
  end

endmodule
