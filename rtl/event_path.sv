// Event forwarding path: west, middle and east registers
module event_path (
  input  logic        clk,
  input  logic        reset_n,

  input  logic        ev_in_valid,
  input  logic [15:0] ev_in_level,
  input  logic [19:0] ev_in_tag,
  input  logic        ev_in_start,
  input  logic        ev_in_end,
  input  logic        ev_in_cfg,

  output logic        west_valid,
  output logic [15:0] west_level,
  output logic [19:0] west_tag,
  output logic        west_start,
  output logic        west_end,
  output logic        west_cfg,

  output logic        ev_out_valid,
  output logic [15:0] ev_out_level,
  output logic [19:0] ev_out_tag,
  output logic        ev_out_start,
  output logic        ev_out_end,
  output logic        ev_out_cfg
);

  logic        middle_valid;
  logic [15:0] middle_level;
  logic [19:0] middle_tag;
  logic        middle_start;
  logic        middle_end;
  logic        middle_cfg;

  // west register
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      west_valid <= 1'b0;
      west_level <= '0;
      west_tag <= '0;
      west_start <= 1'b0;
      west_end <= 1'b0;
      west_cfg <= 1'b0;
    end else begin
      west_valid <= ev_in_valid;
      west_level <= ev_in_level;
      west_tag <= ev_in_tag;
      west_start <= ev_in_start;
      west_end <= ev_in_end;
      west_cfg <= ev_in_cfg;
    end
  end

  // middle register
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      middle_valid <= 1'b0;
      middle_level <= '0;
      middle_tag <= '0;
      middle_start <= 1'b0;
      middle_end <= 1'b0;
      middle_cfg <= 1'b0;
    end else begin
      middle_valid <= west_valid;
      middle_level <= west_level;
      middle_tag <= west_tag;
      middle_start <= west_start;
      middle_end <= west_end;
      middle_cfg <= west_cfg;
    end
  end

  // east register
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      ev_out_valid <= 1'b0;
      ev_out_level <= '0;
      ev_out_tag <= '0;
      ev_out_start <= 1'b0;
      ev_out_end <= 1'b0;
      ev_out_cfg <= 1'b0;
    end else begin
      ev_out_valid <= middle_valid;
      ev_out_level <= middle_level;
      ev_out_tag <= middle_tag;
      ev_out_start <= middle_start;
      ev_out_end <= middle_end;
      ev_out_cfg <= middle_cfg;
    end
  end

endmodule
