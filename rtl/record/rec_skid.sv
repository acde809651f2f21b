// Two-entry register slice that cuts every path through a valid/ready pair
module rec_skid #(
  parameter int WIDTH = 64
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             clear,
  input  logic             in_valid,
  input  logic [WIDTH-1:0] in_data,
  output logic             in_ready,
  output logic             out_valid,
  output logic [WIDTH-1:0] out_data,
  input  logic             out_ready
);

  logic             spare_valid;
  logic [WIDTH-1:0] spare_data;

  assign in_ready = !spare_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid   <= 1'b0;
      out_data    <= '0;
      spare_valid <= 1'b0;
      spare_data  <= '0;
    end else if (clear) begin
      out_valid   <= 1'b0;
      spare_valid <= 1'b0;
    end else begin
      if (out_ready || !out_valid) begin
        if (spare_valid) begin
          out_valid   <= 1'b1;
          out_data    <= spare_data;
          spare_valid <= 1'b0;
        end else begin
          out_valid <= in_valid;
          out_data  <= in_data;
        end
      end else if (in_valid && in_ready) begin
        spare_valid <= 1'b1;
        spare_data  <= in_data;
      end
    end
  end

endmodule
