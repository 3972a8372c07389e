// Result queue that merges the result and frame-end words of four sources onto the result port.
module ftk_top_results #(
  parameter int SOURCES = 4,
  parameter int DEPTH = 4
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
  logic pop;

  assign pop = count != '0 && (!res_valid || res_ready);

  always_ff @(posedge clk) begin
    if (push)
      queue[write_pointer] <= push_word;
  end

  // The count after a pop is formed ahead, so res_ready only selects it.
  logic [POINTER_W:0] count_pushed;
  logic [POINTER_W:0] count_popped;

  assign count_pushed = count + (POINTER_W+1)'(push);
  assign count_popped = count_pushed - (POINTER_W+1)'(1);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
    end else begin
      if (push)
        write_pointer <= write_pointer + POINTER_W'(1);
      if (pop)
        read_pointer <= read_pointer + POINTER_W'(1);
      count <= pop ? count_popped : count_pushed;
    end
  end

  // OUTPUT REGISTER
  always_ff @(posedge clk) begin
    if (!rst_n)
      res_valid <= 1'b0;
    else if (pop)
      res_valid <= 1'b1;
    else if (res_ready)
      res_valid <= 1'b0;
  end

  always_ff @(posedge clk) begin
    if (pop)
      res_data <= queue[read_pointer];
  end

endmodule
