// Drain select of the correlator, one of 20 words by a binary index. In
// synthesis each bit is a tree of slice multiplexers (PFUMX, L6MUX21) over
// 2:1 LUTs, which needs 11 LUTs a bit where a one-hot AND-OR needs 14.
module acq_drain #(
  parameter int WIDTH = 12
) (
  input  logic [20*WIDTH-1:0] data,
  input  logic [4:0]          index,
  output logic [WIDTH-1:0]    word
);

`ifdef SYNTHESIS
  // Z = C ? B : A, with D unused
  localparam logic [15:0] SELECT_INIT = 16'hCACA;

  genvar k, m;
  generate
    for (k = 0; k < WIDTH; k = k + 1) begin : slice
      wire [9:0] pick;
      wire [4:0] quad;
      wire [1:0] octet;
      wire       low16;

      for (m = 0; m < 10; m = m + 1) begin : pair
        LUT4 #(.INIT(SELECT_INIT)) lut (
          .A(data[(2*m)*WIDTH + k]), .B(data[(2*m+1)*WIDTH + k]), .C(index[0]), .D(1'b0), .Z(pick[m])
        );
      end

      for (m = 0; m < 5; m = m + 1) begin : four
        PFUMX mux (.ALUT(pick[2*m+1]), .BLUT(pick[2*m]), .C0(index[1]), .Z(quad[m]));
      end

      for (m = 0; m < 2; m = m + 1) begin : eight
        L6MUX21 mux (.D0(quad[2*m]), .D1(quad[2*m+1]), .SD(index[2]), .Z(octet[m]));
      end

      L6MUX21 sixteen (.D0(octet[0]), .D1(octet[1]), .SD(index[3]), .Z(low16));

      LUT4 #(.INIT(SELECT_INIT)) last (.A(low16), .B(quad[4]), .C(index[4]), .D(1'b0), .Z(word[k]));
    end
  endgenerate
`else
  always_comb begin
    word = '0;
    for (int j = 0; j < 20; j++)
      if (index == 5'(j)) word = data[j*WIDTH +: WIDTH];
  end
`endif

endmodule
