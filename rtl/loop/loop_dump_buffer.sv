// Input buffer of the loop engine, room for all 48 dump records
module loop_dump_buffer (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        dump_valid,
  input  logic [31:0] dump_data,
  input  logic        dump_last,
  output logic        dump_ready,

  output logic        record_ready,
  input  logic [4:0]  read_word,
  output logic [31:0] read_data,
  input  logic        release_record
);

  localparam int RECORD_WORDS = 21;

  logic [31:0] memory [0:1023];
  logic [9:0]  write_pointer;
  logic [9:0]  record_base;
  logic [5:0]  records;
  logic        in_record;

  wire take     = dump_valid && dump_ready;
  wire complete = take && dump_last;

  // Ready stays up inside a record, because a record is only begun with room
  // for all of it. Between records the buffer holds whole records only, so
  // room for one more means at most 47 held, counting one completed now but
  // not one released now.
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      dump_ready <= 1'b0;
      in_record  <= 1'b0;
    end else begin
      if (take) in_record <= !dump_last;
      dump_ready <= (take && !dump_last) || (in_record && !complete)
                 || (records + {5'd0, complete} <= 6'd47);
    end

  always_ff @(posedge clk)
    if (take) memory[write_pointer] <= dump_data;

  always_ff @(posedge clk)
    read_data <= memory[record_base + 10'(read_word)];

  // pointers and counts
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      write_pointer <= '0;
      record_base   <= '0;
      records       <= '0;
    end else begin
      if (take) write_pointer <= write_pointer + 10'd1;
      if (release_record) record_base <= record_base + 10'(RECORD_WORDS);
      records <= records + {5'd0, complete} - {5'd0, release_record};
    end

  assign record_ready = (records != 6'd0);

endmodule
