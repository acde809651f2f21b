// Reference state from clk_mem into clk_core.
// The DCSC select passes a two-flop synchronizer. δ, its valid flag, the
// failure signs and their lookback travel as one payload under a toggle handshake, which is held
// stable in clk_mem from the request toggle until the acknowledge returns.
module capture_crossing (
  input  logic        clk_mem,
  input  logic        por_mem_n,
  input  logic        rst_mem_n,
  input  logic        clk_core,
  input  logic        por_core_n,

  input  logic        mem_sel_tcxo,
  input  logic [31:0] mem_delta,
  input  logic        mem_delta_valid,
  input  logic        mem_fail_detect,
  input  logic [3:0]  mem_fail_signs,
  input  logic [22:0] mem_fail_lookback,

  output logic        core_sel_tcxo,
  output logic [31:0] core_delta,
  output logic        core_delta_valid,
  output logic        core_fail,
  output logic [3:0]  core_fail_signs,
  output logic [22:0] core_fail_lookback
);

  // Both toggles and the payload are power-on only, so a reset of either
  // domain alone never leaves the handshake out of step. Failure signs are only
  // collected while clk_mem is out of reset.

  // clk_mem side
  logic        request;
  logic [1:0]  acknowledge_sync;
  logic [31:0] payload_delta;
  logic        payload_valid;
  logic        payload_fail;
  logic [3:0]  payload_signs;
  logic [22:0] payload_lookback;
  logic        fail_pending;
  logic [3:0]  signs_pending;
  logic        mem_active;
  logic        acknowledge;

  always_ff @(posedge clk_mem or negedge rst_mem_n)
    if (!rst_mem_n) mem_active <= 1'b0;
    else            mem_active <= 1'b1;

  wire mem_idle   = (request == acknowledge_sync[1]);
  wire fail_input = mem_active && mem_fail_detect;
  wire changed    = (mem_delta != payload_delta) || (mem_delta_valid != payload_valid);

  always_ff @(posedge clk_mem or negedge por_mem_n)
    if (!por_mem_n) begin
      request          <= 1'b0;
      acknowledge_sync <= '0;
      payload_delta    <= '0;
      payload_valid    <= 1'b0;
      payload_fail     <= 1'b0;
      payload_signs    <= '0;
      payload_lookback <= '0;
      fail_pending     <= 1'b0;
      signs_pending    <= '0;
    end else begin
      acknowledge_sync <= {acknowledge_sync[0], acknowledge};

      if (mem_idle && (changed || fail_pending || fail_input)) begin
        request       <= ~request;
        payload_delta <= mem_delta;
        payload_valid <= mem_delta_valid;
        payload_fail  <= fail_pending | fail_input;
        payload_signs <= signs_pending | (fail_input ? mem_fail_signs : 4'd0);
        if (fail_pending || fail_input) payload_lookback <= mem_fail_lookback;
        fail_pending  <= 1'b0;
        signs_pending <= '0;
      end else if (fail_input) begin
        fail_pending  <= 1'b1;
        signs_pending <= signs_pending | mem_fail_signs;
      end
    end

  // clk_core side
  logic [1:0] request_sync;
  logic [1:0] select_sync;

  always_ff @(posedge clk_core or negedge por_core_n)
    if (!por_core_n) begin
      select_sync      <= 2'b11;
      request_sync     <= '0;
      acknowledge      <= 1'b0;
      core_delta       <= '0;
      core_delta_valid <= 1'b0;
      core_fail        <= 1'b0;
      core_fail_signs  <= '0;
      core_fail_lookback <= '0;
    end else begin
      select_sync  <= {select_sync[0], mem_sel_tcxo};
      request_sync <= {request_sync[0], request};
      core_fail    <= 1'b0;
      if (request_sync[1] != acknowledge) begin
        acknowledge      <= request_sync[1];
        core_delta       <= payload_delta;
        core_delta_valid <= payload_valid;
        core_fail        <= payload_fail;
        if (payload_fail) begin
          core_fail_signs    <= payload_signs;
          core_fail_lookback <= payload_lookback;
        end
      end
    end

  assign core_sel_tcxo = select_sync[1];

endmodule
