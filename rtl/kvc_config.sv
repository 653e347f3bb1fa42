// Per-kind decay and outlier count, written by configuration packets
module kvc_config (
  input  logic             clk,
  input  logic             rst_core,
  input  logic             cfg_valid,
  input  logic             cfg_kind,
  input  logic [31:0]      cfg_data,
  output logic [1:0][14:0] decay,
  output logic [1:0][3:0]  outlier_count
);

  localparam logic [14:0] DECAY_RESET = 15'd16;
  localparam logic [3:0] COUNT_RESET = 4'd8;

  for (genvar k = 0; k < 2; k++) begin : g_kind
    logic load;

    assign load = cfg_valid && (cfg_kind == 1'(k));

    always_ff @(posedge clk) begin
      if (rst_core) begin
        decay[k] <= DECAY_RESET;
        outlier_count[k] <= COUNT_RESET;
      end else if (load) begin
        decay[k] <= cfg_data[14:0];
        outlier_count[k] <= cfg_data[19:16];
      end
    end
  end

endmodule
