// APB register file of the control, pclk side.
module cpr_apb_regs #(
  parameter logic [357:0] CONFIG_DEFAULT = '0
) (
  input  logic         pclk,
  input  logic         reset,
  input  logic         scan_en,

  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [11:0]  apb_paddr,
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,

  input  logic [163:0] status,          // pclk copy, layout as in cpr_control
  input  logic         ready,           // synchronized
  output logic [357:0] config_value,
  output logic         config_written   // completed write to CTRL, THRESH or ROW_L
);

  // CONFIGURATION FIELDS
  logic         enable;
  logic         auto_mode;
  logic [2:0]   manual_class;
  logic [4:0]   exponent;
  logic [11:0]  threshold [7];
  logic [2:0]   row_len [8];
  logic [29:0]  row_weights [8];

  logic [29:0]  staged_weights;
  logic [2:0]   staged_row;
  logic         staged_valid;

  // ACCESS DECODE
  logic [9:0]   word;
  logic         word_aligned;
  logic         is_ctrl;
  logic         is_status;
  logic         is_stats;
  logic         is_thresh;
  logic         is_row;
  logic [2:0]   thresh_index;
  logic [2:0]   row_index;
  logic         row_is_len;
  logic         access_error;
  logic         access_done;
  logic         write_done;

  assign word         = apb_paddr[11:2];
  assign word_aligned = (apb_paddr[1:0] == 2'b00);
  assign is_ctrl      = word_aligned && (word == 10'd0);
  assign is_status    = word_aligned && (word == 10'd1);
  assign is_stats     = word_aligned && (word >= 10'd2) && (word <= 10'd9);
  assign is_thresh    = word_aligned && (word >= 10'd16) && (word <= 10'd22);
  assign is_row       = word_aligned && (word >= 10'd32) && (word <= 10'd47);
  assign thresh_index = word[2:0];
  assign row_index    = word[3:1];
  assign row_is_len   = word[0];

  assign access_error = !(is_ctrl || is_status || is_stats || is_thresh || is_row)
                      || (is_stats && !apb_pwrite && !ready);

  assign apb_pready  = !reset;
  assign access_done = apb_psel && apb_penable && apb_pready;
  assign write_done  = access_done && apb_pwrite && !access_error;

  // WRITE STROBES
  logic       ctrl_write;
  logic [6:0] thresh_write;
  logic [7:0] weights_write;
  logic [7:0] len_write;

  assign ctrl_write = write_done && is_ctrl;

  always_comb begin
    for (int j = 0; j < 7; j++) begin
      thresh_write[j] = write_done && is_thresh && (thresh_index == 3'(j));
    end
    for (int k = 0; k < 8; k++) begin
      weights_write[k] = write_done && is_row && !row_is_len && (row_index == 3'(k));
      len_write[k]     = write_done && is_row && row_is_len && (row_index == 3'(k));
    end
  end

  assign config_written = ctrl_write || (|thresh_write) || (|len_write);

  // CTRL
  logic [4:0] written_exponent;
  logic       ctrl_clk;

  always_comb begin
    if (apb_pwdata[12:8] < 5'd10) begin
      written_exponent = 5'd10;
    end else if (apb_pwdata[12:8] > 5'd16) begin
      written_exponent = 5'd16;
    end else begin
      written_exponent = apb_pwdata[12:8];
    end
  end

  cpr_clock_gate u_ctrl_gate (
    .clk         (pclk),
    .enable      (ctrl_write || reset),
    .test_enable (scan_en),
    .gated_clk   (ctrl_clk)
  );

  always_ff @(posedge ctrl_clk) begin
    if (reset) begin
      enable       <= CONFIG_DEFAULT[0];
      auto_mode    <= CONFIG_DEFAULT[1];
      manual_class <= CONFIG_DEFAULT[4:2];
      exponent     <= CONFIG_DEFAULT[9:5];
    end else begin
      enable       <= apb_pwdata[0];
      auto_mode    <= apb_pwdata[1];
      manual_class <= apb_pwdata[6:4];
      exponent     <= written_exponent;
    end
  end

  // THRESHOLDS
  for (genvar j = 0; j < 7; j++) begin : g_thresh
    logic        thresh_clk;
    logic [11:0] value;

    cpr_clock_gate u_gate (
      .clk         (pclk),
      .enable      (thresh_write[j] || reset),
      .test_enable (scan_en),
      .gated_clk   (thresh_clk)
    );

    always_ff @(posedge thresh_clk) begin
      if (reset) begin
        value <= CONFIG_DEFAULT[10 + 12*j +: 12];
      end else begin
        value <= apb_pwdata[11:0];
      end
    end

    assign threshold[j] = value;
  end

  // ROW STAGING
  logic staging_clk;

  cpr_clock_gate u_staging_gate (
    .clk         (pclk),
    .enable      (|weights_write),
    .test_enable (scan_en),
    .gated_clk   (staging_clk)
  );

  always_ff @(posedge staging_clk) begin
    staged_weights <= apb_pwdata[29:0];
    staged_row     <= row_index;
  end

  always_ff @(posedge pclk) begin
    if (reset) begin
      staged_valid <= 1'b0;
    end else if (|weights_write) begin
      staged_valid <= 1'b1;
    end else if (|len_write) begin
      staged_valid <= 1'b0;
    end
  end

  // ROW COMMIT
  for (genvar k = 0; k < 8; k++) begin : g_row
    logic        row_clk;
    logic        take_staged;
    logic [2:0]  len;
    logic [29:0] weights;

    assign take_staged = staged_valid && (staged_row == 3'(k));

    cpr_clock_gate u_gate (
      .clk         (pclk),
      .enable      (len_write[k] || reset),
      .test_enable (scan_en),
      .gated_clk   (row_clk)
    );

    always_ff @(posedge row_clk) begin
      if (reset) begin
        len     <= CONFIG_DEFAULT[94 + 33*k +: 3];
        weights <= CONFIG_DEFAULT[97 + 33*k +: 30];
      end else begin
        len <= apb_pwdata[2:0];
        if (take_staged) begin
          weights <= staged_weights;
        end
      end
    end

    assign row_len[k]     = len;
    assign row_weights[k] = weights;
  end

  // CONFIGURATION VECTOR
  always_comb begin
    config_value       = '0;
    config_value[0]    = enable;
    config_value[1]    = auto_mode;
    config_value[4:2]  = manual_class;
    config_value[9:5]  = exponent;
    for (int j = 0; j < 7; j++) begin
      config_value[10 + 12*j +: 12] = threshold[j];
    end
    for (int k = 0; k < 8; k++) begin
      config_value[94 + 33*k +: 3]  = row_len[k];
      config_value[97 + 33*k +: 30] = row_weights[k];
    end
  end

  // READ DATA
  logic [31:0] read_value;

  always_comb begin
    read_value = '0;
    if (is_ctrl) begin
      read_value[0]    = enable;
      read_value[1]    = auto_mode;
      read_value[6:4]  = manual_class;
      read_value[12:8] = exponent;
    end
    if (is_status) begin
      read_value[2:0] = status[2:0];
      read_value[6:4] = status[5:3];
      read_value[8]   = ready;
      read_value[9]   = status[6];
    end
    if (is_stats) begin
      case (word[3:0])
        4'd2:    read_value[15:0] = status[22:7];
        4'd3:    read_value[16:0] = status[39:23];
        4'd4:    read_value       = status[71:40];
        4'd5:    read_value[3:0]  = status[75:72];
        4'd6:    read_value       = status[107:76];
        4'd7:    read_value[11:0] = status[119:108];
        4'd8:    read_value       = status[151:120];
        default: read_value[11:0] = status[163:152];
      endcase
    end
    for (int j = 0; j < 7; j++) begin
      if (is_thresh && (thresh_index == 3'(j))) begin
        read_value[11:0] = threshold[j];
      end
    end
    if (is_row) begin
      if (row_is_len) begin
        read_value[2:0] = row_len[row_index];
      end else begin
        read_value[29:0] = row_weights[row_index];
      end
    end
    if (access_error || apb_pwrite) begin
      read_value = '0;
    end
  end

  // Read data and error are registered at the end of the setup phase (and in every wait cycle) because
  // the 5 ns port budgets leave no time for a path from apb_paddr to apb_prdata.
  always_ff @(posedge pclk) begin
    if (apb_psel && !access_done) begin
      apb_prdata  <= read_value;
      apb_pslverr <= access_error;
    end else begin
      apb_prdata  <= '0;
      apb_pslverr <= 1'b0;
    end
  end

endmodule
