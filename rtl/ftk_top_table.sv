// Track table: state and template SRAM access for three requesters, the sweep after reset,
// the free-id list and the DROP flags.
module ftk_top_table
  import ftk_pkg::*;
  import ftk_top_pkg::*;
(
  input  logic                                   clk,
  input  logic                                   rst_n,
  output logic                                   swept,
  output logic [ID_W:0]                          free_count,

  // REQUESTS
  // A requester holds its fields from the request until two cycles after its grant.
  input  logic [REQUESTERS-1:0]                  req_valid,
  input  logic [REQUESTERS-1:0][2:0]             req_op,
  input  logic [REQUESTERS-1:0][ID_W-1:0]        req_id,
  input  logic [REQUESTERS-1:0][CAMERA_W-1:0]    req_camera,
  input  logic [REQUESTERS-1:0][ROW_W-1:0]       req_bucket,
  input  logic [REQUESTERS-1:0][63:0]            req_state,
  input  logic [REQUESTERS-1:0]                  req_template_read,
  input  logic [REQUESTERS-1:0]                  req_template_write,
  input  logic [REQUESTERS-1:0][DESC_W-1:0]      req_template,
  output logic [REQUESTERS-1:0]                  req_grant,

  // RESPONSES
  output logic [REQUESTERS-1:0]                  rsp_valid,
  output logic                                   rsp_empty,
  output logic [ID_W-1:0]                        rsp_id,
  output logic [63:0]                            rsp_state,
  output logic [DESC_W-1:0]                      rsp_template,
  output logic                                   rsp_drop,

  // DROP FLAGS
  input  logic                                   drop_set,
  input  logic [ID_W-1:0]                        drop_id,

  // LIST HEADS
  input  logic [(1<<CAMERA_W)-1:0][SET_W-1:0]    camera_set,
  input  logic [SET_W-1:0]                       walk_set,
  output logic [LIST_SETS-1:0]                   head_select,   // one-hot list set
  output logic [LIST_SETS-1:0][ROW_W-1:0]        head_index,    // bucket less BUCKET_LO, a copy per set
  input  logic [LINK_W-1:0]                      head,
  output logic                                   head_write,
  output logic [LINK_W-1:0]                      head_value,

  // SRAMS
  output logic [1:0]                             state_ce,
  output logic                                   state_we,
  output logic [7:0]                             state_addr,
  output logic [1:0][63:0]                       state_wdata,
  input  logic [1:0][63:0]                       state_rdata,
  output logic [1:0]                             template_ce,
  output logic                                   template_we,
  output logic [7:0]                             template_addr,
  output logic [DESC_W-1:0]                      template_wdata,
  input  logic [1:0][DESC_W-1:0]                 template_rdata
);

  // SWEEP
  logic [8:0] sweep_count;
  logic       sweeping;

  assign sweeping = !sweep_count[8];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sweep_count <= '0;
      swept <= 1'b0;
    end else begin
      if (sweeping)
        sweep_count <= sweep_count + 9'd1;
      swept <= !sweeping;
    end
  end

  // ARBITRATION
  // The free list's head is read back from the SRAM after a pop, so pops and frees wait
  // three cycles behind a pop.
  logic [1:0] free_lock;
  logic [REQUESTERS-1:0] eligible;

  always_comb begin
    for (int r = 0; r < REQUESTERS; r++) begin
      eligible[r] = req_valid[r] && swept
                 && !(free_lock != 2'd0 && (req_op[r] == TABLE_POP || req_op[r] == TABLE_FREE));
    end
    req_grant = '0;
    for (int r = REQUESTERS - 1; r >= 0; r--) begin
      if (eligible[r])
        req_grant = REQUESTERS'(1) << r;
    end
  end

  // STAGE B REGISTERS
  logic                           b_valid;
  logic [2:0]                     b_op;
  logic [1:0]                     b_tag;
  logic [ID_W-1:0]                b_id;
  logic                           b_template_read;
  logic                           b_template_write;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      b_valid <= 1'b0;
      b_op <= '0;
      b_tag <= '0;
      free_lock <= '0;
    end else begin
      b_valid <= 1'b0;
      if (free_lock != 2'd0)
        free_lock <= free_lock - 2'd1;
      for (int r = 0; r < REQUESTERS; r++) begin
        if (req_grant[r]) begin
          b_valid <= 1'b1;
          b_op <= req_op[r];
          b_tag <= 2'(r);
          if (req_op[r] == TABLE_POP)
            free_lock <= 2'd3;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int r = 0; r < REQUESTERS; r++) begin
      if (req_grant[r]) begin
        b_id <= req_id[r];
        b_template_read <= req_template_read[r];
        b_template_write <= req_template_write[r];
      end
    end
  end

  // LIST HEAD ADDRESS
  // The granted request's list set, one-hot, and its bucket index, with one copy of
  // the index for each set, since one register fanned out to all 450 heads. Both load
  // in every cycle, and the lists read them only behind a grant.
  logic [SET_W-1:0] grant_set;
  logic [ROW_W-1:0] grant_index;

  always_comb begin
    grant_set = '0;
    grant_index = '0;
    for (int r = 0; r < REQUESTERS; r++) begin
      if (req_grant[r]) begin
        grant_set = req_op[r] == TABLE_TAKE ? walk_set : camera_set[req_camera[r]];
        grant_index = req_bucket[r] - ROW_W'(BUCKET_LO);
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < LIST_SETS; p++)
      head_select[p] <= req_grant != '0 && grant_set == SET_W'(p);
  end

  for (genvar p = 0; p < LIST_SETS; p++) begin : g_head_index
    ftk_keep_reg #(.WIDTH(ROW_W)) u_index (
      .clk(clk),
      .d(grant_index),
      .q(head_index[p])
    );
  end

  // STAGE B (LIST AND FREE HEADS)
  // The heads are read and updated here. The word that goes to the SRAM is formed a
  // cycle later from the registered head, since the head lookup alone fills a cycle.
  logic [LINK_W-1:0] free_head;

  always_comb begin
    head_write = b_valid && (b_op == TABLE_TAKE || b_op == TABLE_LINK);
    head_value = b_op == TABLE_LINK ? {1'b1, b_id} : '0;
  end

  logic              p_valid;
  logic [2:0]        p_op;
  logic [1:0]        p_tag;
  logic [ID_W-1:0]   p_id;
  logic              p_template_read;
  logic              p_template_write;
  logic [LINK_W-1:0] p_head;
  logic [LINK_W-1:0] p_free_head;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      p_valid <= 1'b0;
      p_op <= '0;
      p_tag <= '0;
    end else begin
      p_valid <= b_valid;
      p_op <= b_op;
      p_tag <= b_tag;
    end
  end

  always_ff @(posedge clk) begin
    p_id <= b_id;
    p_template_read <= b_template_read;
    p_template_write <= b_template_write;
    p_head <= head;
    p_free_head <= free_head;
  end

  // STAGE P (SRAM WORD)
  logic [ID_W-1:0]   p_target;
  logic              p_state_read;
  logic              p_state_write;
  logic              p_empty;
  logic [63:0]       p_word;
  logic [DESC_W-1:0] p_template;

  always_comb begin
    p_word = req_state[p_tag];
    p_template = req_template[p_tag];
    p_target = p_id;
    p_state_read = 1'b0;
    p_state_write = 1'b0;
    p_empty = 1'b0;
    case (p_op)
      TABLE_READ: begin
        p_state_read = 1'b1;
      end
      TABLE_TAKE: begin
        p_target = p_head[ID_W-1:0];
        p_empty = !p_head[ID_W];
        p_state_read = p_head[ID_W];
      end
      TABLE_POP: begin
        p_target = p_free_head[ID_W-1:0];
        p_state_read = 1'b1;
      end
      TABLE_LINK: begin
        p_state_write = 1'b1;
        p_word[S_NEXT_VALID:S_NEXT_LSB] = p_head;
      end
      TABLE_FREE: begin
        p_state_write = 1'b1;
        p_word[S_NEXT_VALID:S_NEXT_LSB] = p_free_head;
      end
      default: begin
      end
    endcase
    if (!p_valid) begin
      p_state_read = 1'b0;
      p_state_write = 1'b0;
    end
  end

  // STAGE C REGISTERS (SRAM PINS)
  logic              c_valid;
  logic [1:0]        c_tag;
  logic              c_empty;
  logic              c_pop;
  logic              c_clear;
  logic [ID_W-1:0]   c_id;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state_ce <= '0;
      state_we <= 1'b0;
      template_ce <= '0;
      template_we <= 1'b0;
      c_valid <= 1'b0;
      c_tag <= '0;
      c_empty <= 1'b0;
      c_pop <= 1'b0;
      c_clear <= 1'b0;
    end else if (sweeping) begin
      state_ce <= 2'b11;
      state_we <= 1'b1;
      template_ce <= '0;
      template_we <= 1'b0;
      c_valid <= 1'b0;
      c_pop <= 1'b0;
      c_clear <= 1'b0;
    end else begin
      state_ce[0] <= (p_state_read || p_state_write) && !p_target[ID_W-1];
      state_ce[1] <= (p_state_read || p_state_write) && p_target[ID_W-1];
      state_we <= p_state_write;
      template_ce[0] <= ((p_state_read && p_template_read) || (p_state_write && p_template_write)) && !p_target[ID_W-1];
      template_ce[1] <= ((p_state_read && p_template_read) || (p_state_write && p_template_write)) && p_target[ID_W-1];
      template_we <= p_state_write;
      c_valid <= p_valid && (p_state_read || p_empty);
      c_tag <= p_tag;
      c_empty <= p_empty;
      c_pop <= p_valid && p_op == TABLE_POP;
      c_clear <= p_valid && (p_op == TABLE_POP || p_op == TABLE_FREE);
    end
  end

  always_ff @(posedge clk) begin
    if (sweeping) begin
      state_addr <= sweep_count[7:0];
      state_wdata[0] <= '0;
      state_wdata[1] <= '0;
      state_wdata[0][S_NEXT_VALID] <= 1'b1;
      state_wdata[0][S_NEXT_LSB +: ID_W] <= {1'b0, sweep_count[7:0]} + ID_W'(1);
      state_wdata[1][S_NEXT_VALID] <= sweep_count[7:0] != 8'hFF;
      state_wdata[1][S_NEXT_LSB +: ID_W] <= {1'b1, sweep_count[7:0]} + ID_W'(1);
    end else begin
      state_addr <= p_target[7:0];
      state_wdata[0] <= p_word;
      state_wdata[1] <= p_word;
    end
    template_addr <= p_target[7:0];
    template_wdata <= p_template;
    c_id <= p_target;
  end

  // FREE LIST
  logic [ID_W:0] free_more;
  logic [ID_W:0] free_less;
  logic       d_pop;

  assign free_more = free_count + (ID_W+1)'(1);
  assign free_less = free_count - (ID_W+1)'(1);

  logic       d_half;
  logic [63:0] d_word;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free_head <= {1'b1, ID_W'(0)};
      free_count <= (ID_W+1)'(TRACKS);
    end else begin
      if (b_valid && b_op == TABLE_FREE)
        free_head <= {1'b1, b_id};
      else if (d_pop)
        free_head <= d_word[S_NEXT_VALID:S_NEXT_LSB];
      if (b_valid && b_op == TABLE_FREE)
        free_count <= free_more;
      else if (b_valid && b_op == TABLE_POP)
        free_count <= free_less;
    end
  end

  // DROP FLAGS
  logic [TRACKS-1:0] drop_flags;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drop_flags <= '0;
    end else begin
      for (int i = 0; i < TRACKS; i++) begin
        if (c_clear && c_id == ID_W'(i))
          drop_flags[i] <= 1'b0;
        else if (drop_set && drop_id == ID_W'(i))
          drop_flags[i] <= 1'b1;
      end
    end
  end

  // STAGE D (RESPONSE)
  logic             d_valid;
  logic [1:0]       d_tag;
  logic             d_empty;
  logic [ID_W-1:0]  d_id;
  logic             d_drop;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      d_valid <= 1'b0;
      d_pop <= 1'b0;
      d_tag <= '0;
    end else begin
      d_valid <= c_valid;
      d_pop <= c_pop;
      d_tag <= c_tag;
    end
  end

  always_ff @(posedge clk) begin
    d_empty <= c_empty;
    d_id <= c_id;
    d_half <= c_id[ID_W-1];
    d_drop <= drop_flags[c_id];
  end

  assign d_word = d_half ? state_rdata[1] : state_rdata[0];

  always_comb begin
    for (int r = 0; r < REQUESTERS; r++)
      rsp_valid[r] = d_valid && d_tag == 2'(r);
  end

  assign rsp_empty = d_empty;
  assign rsp_id = d_id;
  assign rsp_state = d_word;
  assign rsp_template = d_half ? template_rdata[1] : template_rdata[0];
  assign rsp_drop = d_drop;

  // ASSERTIONS
  assert property (@(posedge clk) disable iff (!rst_n)
    b_valid && b_op == TABLE_POP |-> free_head[ID_W] && free_count != '0)
    else $error("track id taken from an empty free list");

  assert property (@(posedge clk) disable iff (!rst_n)
    b_valid && b_op == TABLE_LINK |-> !(head[ID_W] && head[ID_W-1:0] == b_id))
    else $error("track %0d pushed onto a list that it already heads", b_id);

endmodule
