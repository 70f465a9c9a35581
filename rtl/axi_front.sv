// AXI4-Lite slave that forwards each access to one port's register bank over the shared register bus.
module axi_front (
  input  logic                   axi_clk,
  input  logic                   axi_rst,
  input  logic                   sys_rst,

  input  logic [11:0]            axi_awaddr,
  input  logic                   axi_awvalid,
  output logic                   axi_awready,
  input  logic [31:0]            axi_wdata,
  input  logic [3:0]             axi_wstrb,
  input  logic                   axi_wvalid,
  output logic                   axi_wready,
  output logic [1:0]             axi_bresp,
  output logic                   axi_bvalid,
  input  logic                   axi_bready,
  input  logic [11:0]            axi_araddr,
  input  logic                   axi_arvalid,
  output logic                   axi_arready,
  output logic [31:0]            axi_rdata,
  output logic [1:0]             axi_rresp,
  output logic                   axi_rvalid,
  input  logic                   axi_rready,

  output logic [3:0]             reg_req,
  output logic                   reg_write,
  output logic [7:0]             reg_addr,
  output logic [31:0]            reg_wdata,
  output logic [3:0]             reg_strb,
  input  logic [3:0]             reg_ack,
  input  logic [3:0]             reg_slverr,
  input  logic [3:0][31:0]       reg_rdata
);

  typedef enum logic [2:0] {
    IDLE,
    TAKE_WRITE,
    TAKE_READ,
    ACCESS,
    RESPOND
  } state_t;

  state_t      state;
  logic [1:0]  port;                   // target of the access in progress
  logic        slverr;
  logic        sys_up;                 // system reset released, seen on axi_clk
  logic        awready_q;
  logic        arready_q;
  logic        open_gate;

  // SYS RESET SEEN ON AXI_CLK
  always_ff @(posedge axi_clk) begin
    if (axi_rst) begin
      sys_up <= 1'b0;
    end else begin
      sys_up <= ~sys_rst;
    end
  end

  // The ready outputs also drop in the first cycle of either reset, before the
  // state machine itself has been cleared.
  assign open_gate = sys_up & ~axi_rst;
  assign axi_awready = awready_q & open_gate;
  assign axi_wready = awready_q & open_gate;
  assign axi_arready = arready_q & open_gate;

  // TRANSACTION SEQUENCE
  always_ff @(posedge axi_clk) begin
    if (axi_rst) begin
      state <= IDLE;
      port <= 2'd0;
      slverr <= 1'b0;
      awready_q <= 1'b0;
      arready_q <= 1'b0;
      axi_bvalid <= 1'b0;
      axi_rvalid <= 1'b0;
      axi_rdata <= 32'd0;
      reg_req <= 4'd0;
      reg_write <= 1'b0;
      reg_addr <= 8'd0;
      reg_wdata <= 32'd0;
      reg_strb <= 4'd0;
    end else begin
      case (state)
        IDLE: begin
          if (sys_up && axi_awvalid && axi_wvalid) begin
            awready_q <= 1'b1;
            state <= TAKE_WRITE;
          end else if (sys_up && axi_arvalid) begin
            arready_q <= 1'b1;
            state <= TAKE_READ;
          end
        end

        // No handshake took place if the system reset blocked the ready.
        TAKE_WRITE: begin
          awready_q <= 1'b0;
          state <= sys_up ? ACCESS : IDLE;
          port <= axi_awaddr[11:10];
          reg_write <= 1'b1;
          reg_addr <= axi_awaddr[9:2];
          reg_wdata <= axi_wdata;
          reg_strb <= axi_wstrb;
        end

        TAKE_READ: begin
          arready_q <= 1'b0;
          state <= sys_up ? ACCESS : IDLE;
          port <= axi_araddr[11:10];
          reg_write <= 1'b0;
          reg_addr <= axi_araddr[9:2];
          reg_strb <= 4'd0;
        end

        // Raise the request only once the port has dropped its last acknowledge,
        // which matters after an AXI reset that cut a handshake short.
        ACCESS: begin
          if (!sys_up) begin
            reg_req <= 4'd0;
            slverr <= 1'b1;
            axi_rdata <= 32'd0;
            axi_bvalid <= reg_write;
            axi_rvalid <= ~reg_write;
            state <= RESPOND;
          end else if (reg_req[port] && reg_ack[port]) begin
            reg_req <= 4'd0;
            slverr <= reg_slverr[port];
            axi_rdata <= reg_write ? 32'd0 : reg_rdata[port];
            axi_bvalid <= reg_write;
            axi_rvalid <= ~reg_write;
            state <= RESPOND;
          end else if (!reg_ack[port]) begin
            reg_req[port] <= 1'b1;
          end
        end

        RESPOND: begin
          if ((axi_bvalid && axi_bready) || (axi_rvalid && axi_rready)) begin
            axi_bvalid <= 1'b0;
            axi_rvalid <= 1'b0;
            state <= IDLE;
          end
        end

        default: state <= IDLE;
      endcase
    end
  end

  assign axi_bresp = {slverr, 1'b0};
  assign axi_rresp = {slverr, 1'b0};

endmodule
