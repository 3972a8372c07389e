// Register file on cfg_clk with the settings and status crossings to core_clk.
module ftk_cfg
  import ftk_pkg::*;
(
  input  logic        cfg_clk,
  input  logic        cfg_rst_n,
  input  logic        cfg_req,
  input  logic        cfg_write,
  input  logic [7:0]  cfg_addr,
  input  logic [31:0] cfg_wdata,
  output logic        cfg_ack,
  output logic [31:0] cfg_rdata,
  input  logic        core_clk,
  input  logic        core_rst_n,
  output logic        settings_valid,
  output logic [31:0] settings_value,
  input  logic [31:0] status_value
);

  localparam logic [31:0] SETTINGS_MASK = 32'hFF07_1F7F;

  // REGISTER ACCESS
  logic        access;
  logic        settings_write;
  logic [31:0] read_value;
  logic [31:0] settings_reg;
  logic [31:0] status_reg;

  assign access = cfg_req & ~cfg_ack;
  assign settings_write = access & cfg_write & (cfg_addr == REG_SETTINGS);

  always_comb begin
    case (cfg_addr)
      REG_ID: read_value = ID_VALUE;
      REG_SETTINGS: read_value = settings_reg;
      REG_STATUS: read_value = status_reg;
      default: read_value = '0;
    endcase
  end

  always_ff @(posedge cfg_clk) begin
    if (!cfg_rst_n) begin
      cfg_ack <= 1'b0;
      cfg_rdata <= '0;
      settings_reg <= SETTINGS_RESET;
    end else begin
      cfg_ack <= access;
      cfg_rdata <= (access & ~cfg_write) ? read_value : '0;
      if (settings_write) begin
        settings_reg <= cfg_wdata & SETTINGS_MASK;
      end
    end
  end

  // SETTINGS TO CORE
  logic settings_dirty;
  logic settings_take;
  logic core_settled;
  logic core_settled_seen;

  // The core clears core_settled in reset and sets it on every received word,
  // so a core reset of any length is followed by a resend.
  ftk_sync u_settled_sync (
    .clk(cfg_clk),
    .d(core_settled),
    .q(core_settled_seen)
  );

  always_ff @(posedge cfg_clk) begin
    if (!cfg_rst_n) begin
      settings_dirty <= 1'b1;
    end else if (settings_write) begin
      settings_dirty <= 1'b1;
    end else if (settings_take) begin
      settings_dirty <= 1'b0;
    end
  end

  ftk_cfg_crossing #(
    .WIDTH(32),
    .RESET_VALUE(SETTINGS_RESET)
  ) u_settings (
    .src_clk(cfg_clk),
    .src_rst_n(cfg_rst_n),
    .src_load(settings_dirty | ~core_settled_seen),
    .src_data(settings_reg),
    .src_take(settings_take),
    .dst_clk(core_clk),
    .dst_rst_n(core_rst_n),
    .dst_valid(settings_valid),
    .dst_data(settings_value)
  );

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      core_settled <= 1'b0;
    end else if (settings_valid) begin
      core_settled <= 1'b1;
    end
  end

  // STATUS TO CFG
  // After a core reset the first status word waits 16 core_clk cycles. A request
  // cut short by the reset is by then captured or missed by the cfg side (two
  // cfg_clk cycles), so the held word never changes under that capture.
  localparam int STATUS_RESTART = 16;

  logic [4:0] status_restart;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      status_restart <= 5'(STATUS_RESTART);
    end else if (status_restart != 5'd0) begin
      status_restart <= status_restart - 5'd1;
    end
  end

  ftk_cfg_crossing #(
    .WIDTH(32),
    .RESET_VALUE('0)
  ) u_status (
    .src_clk(core_clk),
    .src_rst_n(core_rst_n),
    .src_load(status_restart == 5'd0),
    .src_data(status_value),
    .src_take(),
    .dst_clk(cfg_clk),
    .dst_rst_n(cfg_rst_n),
    .dst_valid(),
    .dst_data(status_reg)
  );

endmodule
