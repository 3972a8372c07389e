// Result queue that merges the result and frame-end words of four sources onto the result port.
module ftk_top_results #(
  parameter int SOURCES = 4,
  parameter int DEPTH = 3
) (
  input  logic                       clk,
  input  logic                       rst_n,

  // SOURCES, FIRST ONE FIRST
  input  logic [SOURCES-1:0]         word_valid,
  input  logic [SOURCES-1:0][63:0]   word,
  output logic [SOURCES-1:0]         word_accept,

  // RESULT PORT
  output logic                       res_valid,
  input  logic                       res_ready,
  output logic [63:0]                res_data
);

  localparam int POINTER_W = $clog2(DEPTH);

  logic [63:0]          queue [DEPTH];
  logic [POINTER_W-1:0] write_pointer;
  logic [POINTER_W-1:0] read_pointer;
  logic [POINTER_W:0]   count;

  // SOURCE CHOICE
  logic        push;
  logic [63:0] push_word;

  always_comb begin
    word_accept = '0;
    push_word = word[0];
    for (int k = SOURCES - 1; k >= 0; k--) begin
      if (word_valid[k]) begin
        word_accept = SOURCES'(1) << k;
        push_word = word[k];
      end
    end
    if (count == (POINTER_W+1)'(DEPTH))
      word_accept = '0;
  end

  assign push = |word_accept;

  // QUEUE
  // The queue moves a word on whenever an output register is free, which it knows from
  // registers alone.
  logic out_full;
  logic pop;

  assign pop = count != '0 && !out_full;

  always_ff @(posedge clk) begin
    if (push)
      queue[write_pointer] <= push_word;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
    end else begin
      if (push)
        write_pointer <= write_pointer == POINTER_W'(DEPTH - 1) ? '0 : write_pointer + POINTER_W'(1);
      if (pop)
        read_pointer <= read_pointer == POINTER_W'(DEPTH - 1) ? '0 : read_pointer + POINTER_W'(1);
      count <= count + (POINTER_W+1)'(push) - (POINTER_W+1)'(pop);
    end
  end

  // OUTPUT REGISTERS
  // Two registers are written and read in turn. The fill is kept as two flags, res_valid
  // for one word or more and out_full for two, so res_ready reaches three flops through
  // two or three gates.
  logic [63:0] out_word [2];
  logic        out_write;
  logic        out_read;
  logic        take;

  assign take = res_valid && res_ready;

  always_ff @(posedge clk) begin
    if (pop)
      out_word[out_write] <= queue[read_pointer];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_write <= 1'b0;
      out_read <= 1'b0;
      out_full <= 1'b0;
      res_valid <= 1'b0;
    end else begin
      if (pop)
        out_write <= !out_write;
      if (take) begin
        out_read <= !out_read;
        out_full <= 1'b0;
        res_valid <= out_full || pop;
      end else begin
        out_full <= out_full || (res_valid && pop);
        res_valid <= res_valid || pop;
      end
    end
  end

  assign res_data = out_word[out_read];

endmodule
