// Three-beat track load into a free context and unload of finished contexts.
module ftk_tile_trk
  import ftk_pkg::*;
#(
  parameter int CONTEXTS = 6,
  localparam int CTX_W = $clog2(CONTEXTS)
) (
  input  logic clk,
  input  logic reset_n,

  // TRACK PORTS
  input  logic                 trk_in_valid,
  output logic                 trk_in_ready,
  input  logic [63:0]          trk_in_data,
  input  logic                 trk_in_last,
  output logic                 trk_out_valid,
  input  logic                 trk_out_ready,
  output logic [63:0]          trk_out_data,
  output logic                 trk_out_last,

  // CONTEXT FLAGS
  input  logic [CONTEXTS-1:0]  free,
  input  logic [CONTEXTS-1:0]  free_next,
  input  logic [CONTEXTS-1:0]  done,

  // LOAD
  output logic                 load_valid,
  output logic [CTX_W-1:0]     load_ctx,
  output logic [CONTEXTS-1:0]  load_select,
  output logic [1:0]           load_beat,
  output logic [63:0]          load_data,
  output logic [6:0]           load_c0x,
  output logic [6:0]           load_c0y,

  // UNLOAD
  output logic                 unload_claim,
  output logic [CTX_W-1:0]     unload_claim_ctx,
  output logic                 unload_free,
  output logic [1:0]           unload_beat,
  input  logic [63:0]          beat_word
);

  // INPUT REGISTER
  logic accept;
  logic loading;
  logic loading_next;
  logic [1:0] in_beat;
  logic in_last;

  assign accept = trk_in_valid && trk_in_ready;
  assign loading_next = accept ? !trk_in_last : loading;

  // A context is claimed with beat 0, so the command in progress keeps ready high even
  // when it took the last free context. The free flags seen here lag the claim by one
  // cycle, which the command in progress covers.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      load_valid <= 1'b0;
      loading <= 1'b0;
      trk_in_ready <= 1'b0;
      in_beat <= '0;
    end else begin
      load_valid <= accept;
      loading <= loading_next;
      trk_in_ready <= loading_next || free != '0;
      if (accept) in_beat <= trk_in_last ? 2'd0 : in_beat + 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      load_data <= trk_in_data;
      load_beat <= in_beat;
      in_last <= trk_in_last;
    end
  end

  // CONTEXT CHOICE
  // The lowest free context is registered from the next free flags, so it equals the
  // lowest of the current ones without their priority encoder in the load decode.
  logic [CTX_W-1:0] lowest_free_next;
  logic [CTX_W-1:0] lowest_free;
  logic [CTX_W-1:0] claimed_ctx;

  always_comb begin
    lowest_free_next = '0;
    for (int i = CONTEXTS - 1; i >= 0; i--) begin
      if (free_next[i]) lowest_free_next = CTX_W'(i);
    end
  end

  always_ff @(posedge clk) begin
    lowest_free <= lowest_free_next;
  end

  assign load_ctx = load_beat == 2'd0 ? lowest_free : claimed_ctx;

  always_ff @(posedge clk) begin
    if (load_valid && load_beat == 2'd0) claimed_ctx <= lowest_free;
  end

  // The same choice as a one-hot register for the context file's write enables, taken
  // with beat 0 and held for the rest of the command.
  logic [CONTEXTS-1:0] lowest_free_select;

  always_comb begin
    for (int i = 0; i < CONTEXTS; i++) begin
      lowest_free_select[i] = free_next[i];
      for (int j = 0; j < i; j++) begin
        if (free_next[j]) lowest_free_select[i] = 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) load_select <= '0;
    else if (accept && in_beat == 2'd0) load_select <= lowest_free_select;
  end

  // START CENTER
  function automatic logic [6:0] start_center(input logic [F_XY_W-1:0] position, input logic [6:0] high);
    logic [7:0] rounded;
    rounded = 8'((F_XY_W + 1)'(position) + (F_XY_W + 1)'(32) >> POS_FRAC);
    if (rounded < 8'(INTERIOR_LO)) start_center = 7'(INTERIOR_LO);
    else if (rounded > {1'b0, high}) start_center = high;
    else start_center = rounded[6:0];
  endfunction

  assign load_c0x = start_center(load_data[F_X_LSB +: F_XY_W], 7'(INTERIOR_X_HI));
  assign load_c0y = start_center(load_data[F_Y_LSB +: F_XY_W], 7'(INTERIOR_Y_HI));

  // UNLOAD
  logic unloading;
  logic out_load;

  always_comb begin
    unload_claim_ctx = '0;
    for (int i = CONTEXTS - 1; i >= 0; i--) begin
      if (done[i]) unload_claim_ctx = CTX_W'(i);
    end
  end

  assign unload_claim = !unloading && done != '0;
  assign out_load = unloading && (!trk_out_valid || trk_out_ready);
  assign unload_free = out_load && unload_beat == 2'd2;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      unloading <= 1'b0;
      unload_beat <= '0;
      trk_out_valid <= 1'b0;
      trk_out_last <= 1'b0;
    end else begin
      if (unload_claim) unloading <= 1'b1;
      else if (unload_free) unloading <= 1'b0;
      if (out_load) unload_beat <= unload_beat == 2'd2 ? 2'd0 : unload_beat + 2'd1;
      if (out_load) begin
        trk_out_valid <= 1'b1;
        trk_out_last <= unload_beat == 2'd2;
      end else if (trk_out_ready) begin
        trk_out_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (out_load) trk_out_data <= beat_word;
  end

  // TRACK PORT CHECKS
  assert property (@(posedge clk) disable iff (!reset_n)
    !load_valid || in_last == (load_beat == 2'd2));
  assert property (@(posedge clk) disable iff (!reset_n)
    !(load_valid && load_beat == 2'd0) || free[lowest_free]);
  assert property (@(posedge clk) disable iff (!reset_n)
    !load_valid || load_select == CONTEXTS'(1) << load_ctx);

endmodule
