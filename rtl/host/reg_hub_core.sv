// Register hub, clk_core side: takes one request at a time from clk_mem and
// drives the core register bus. The request toggle from reg_hub is synchronized
// here, the fields beside it have been stable since before it toggled, and the
// answer goes back with a toggle of our own once the read data is held.
module reg_hub_core (
  input  logic        clk_core,
  input  logic        rst_core_n,
  input  logic        rst_mem_n,

  input  logic        creq_toggle,
  input  logic        creq_we,
  input  logic [15:0] creq_addr,
  input  logic [31:0] creq_wdata,
  output logic        cack_toggle,
  output logic [31:0] cack_rdata,

  output logic        creg_req,
  output logic        creg_we,
  output logic [15:0] creg_addr,
  output logic [31:0] creg_wdata,
  input  logic [31:0] creg_rdata
);

  typedef enum logic [1:0] {IDLE, REQUEST, CAPTURE, ANSWER} state_t;

  // crossing reset toward clk_mem
  logic link_reset_n, link_ok;

  host_reset_join link_join (
    .clk(clk_core), .rst_local_n(rst_core_n), .rst_remote_n(rst_mem_n),
    .joined_n(link_reset_n), .ready(link_ok)
  );

  logic [1:0] request_sync;

  always_ff @(posedge clk_core or negedge link_reset_n)
    if (!link_reset_n) request_sync <= 2'b00;
    else          request_sync <= {request_sync[0], creq_toggle};

  // bus sequence
  // The units register their read data at the end of the request cycle, so the
  // OR of them is taken at the end of the cycle after it.
  state_t state;
  logic   abandon;

  always_ff @(posedge clk_core or negedge rst_core_n)
    if (!rst_core_n) begin
      state      <= IDLE;
      abandon    <= 1'b0;
      creg_req   <= 1'b0;
      creg_we    <= 1'b0;
      creg_addr  <= 16'd0;
      creg_wdata <= 32'd0;
      cack_rdata <= 32'd0;
    end else begin
      creg_req <= 1'b0;
      if (!link_ok) abandon <= 1'b1;

      case (state)
        IDLE:
          if (link_ok && request_sync[1] != cack_toggle) begin
            creg_req   <= 1'b1;
            creg_we    <= creq_we;
            creg_addr  <= creq_addr;
            creg_wdata <= creq_wdata;
            abandon    <= 1'b0;
            state      <= REQUEST;
          end
        REQUEST: state <= CAPTURE;
        CAPTURE: begin
          cack_rdata <= creg_we ? 32'd0 : creg_rdata;
          state      <= ANSWER;
        end
        ANSWER:  state <= IDLE;
        default: state <= IDLE;
      endcase
    end

  // answer toggle
  // A request that lost its partner to a clk_mem reset is finished here but not
  // answered, because the toggles on both sides have started again from zero.
  always_ff @(posedge clk_core or negedge link_reset_n)
    if (!link_reset_n)                     cack_toggle <= 1'b0;
    else if (state == ANSWER && !abandon)  cack_toggle <= ~cack_toggle;

endmodule
