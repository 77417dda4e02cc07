// Behavioural reference model of the isabela-cpr control.
module cpr_control_model (
  input  logic        clk_dsp,
  input  logic        rst_dsp_n,
  input  logic        pclk,
  input  logic        presetn,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,
  input  logic        eq_valid,
  output logic        dr_valid,
  input  logic        scan_en,
  input  logic [1:0]  scan_in,
  output logic [1:0]  scan_out,
  output logic [15:0] tile_vb,
  output logic [50:0] tile_bc,
  output logic        tile_rst_n,
  output logic        tile_scan_en,
  input  logic [31:0] tile_st
);

  // Class row as announced: len 2:0, w0 8:3, w1 14:9, w2 20:15, w3 26:21, w4 32:27
  typedef logic [32:0] row_t;

  typedef struct packed {
    logic [7:0][32:0] row;
    logic [6:0][11:0] thresh;
    logic [4:0]       exponent;
    logic [2:0]       manual_class;
    logic             auto_mode;
    logic             enable;
  } config_t;

  typedef struct packed {
    logic [43:0] tsi;
    logic [43:0] ts4;
    logic [35:0] ts2;
    logic [16:0] nv;
    logic [15:0] intervals;
    logic        accepting;
    logic [2:0]  auto_class;
    logic [2:0]  active_class;
  } status_t;

  localparam int RESET_HOLD = 32;
  localparam int TILE_WAIT = 16;
  localparam longint LAUNCH_AHEAD = 32;
  localparam longint CLASS_GAP = 16;
  localparam int LATENCY = 20;
  localparam longint WORDS_FIRST = 20;
  localparam longint WORDS_END = 100;
  localparam longint RESULT_CYCLE = 512;

  function automatic row_t make_row(input int len, input int w0, input int w1, input int w2, input int w3,
                                    input int w4);
    row_t r;
    r[2:0] = 3'(len);
    r[8:3] = 6'(w0);
    r[14:9] = 6'(w1);
    r[20:15] = 6'(w2);
    r[26:21] = 6'(w3);
    r[32:27] = 6'(w4);
    return r;
  endfunction

  function automatic config_t default_config();
    config_t c;
    c.enable = 1'b1;
    c.auto_mode = 1'b1;
    c.manual_class = 3'd0;
    c.exponent = 5'd12;
    c.thresh[0] = 12'd160;
    c.thresh[1] = 12'd254;
    c.thresh[2] = 12'd402;
    c.thresh[3] = 12'd637;
    c.thresh[4] = 12'd1010;
    c.thresh[5] = 12'd1600;
    c.thresh[6] = 12'd2536;
    c.row[0] = make_row(4, 63, 63, 63, 63, 63);
    c.row[1] = make_row(4, 63, 60, 56, 50, 44);
    c.row[2] = make_row(4, 63, 56, 48, 40, 32);
    c.row[3] = make_row(4, 63, 52, 40, 30, 22);
    c.row[4] = make_row(3, 63, 46, 32, 20, 0);
    c.row[5] = make_row(3, 63, 40, 24, 12, 0);
    c.row[6] = make_row(2, 63, 32, 14, 0, 0);
    c.row[7] = make_row(1, 63, 20, 0, 0, 0);
    return c;
  endfunction

  // Automatic class from the interval totals; the products need up to 80 bits
  function automatic logic [2:0] snr_class(input logic [35:0] ts2, input logic [43:0] ts4, input logic [16:0] nv,
                                           input logic [4:0] e, input logic [6:0][11:0] thresh,
                                           input logic [2:0] previous);
    logic signed [127:0] a;
    logic signed [127:0] f;
    logic signed [127:0] c;
    logic signed [127:0] g;
    logic signed [127:0] t;
    logic signed [127:0] a2;
    int count;
    if (nv == 0)
      return previous;
    a = 128'(ts2 >> (e + 5'd4));
    f = 128'(nv >> (e - 5'd10));
    c = 128'(ts4 >> (e + 5'd4));
    a2 = a * a;
    g = 128'sd16 * a2 - c * f;
    if (a == 0 || g < 0)
      return 3'd0;
    if (128'sd32 * g >= 128'sd174 * a2)
      return 3'd7;
    count = 0;
    for (int j = 0; j < 7; j++) begin
      t = 128'(thresh[j]);
      if (128'sd32 * g * (128'sd16 + t) * (128'sd16 + t) >= 128'sd174 * t * t * a2)
        count++;
    end
    return 3'(count);
  endfunction

  // RESET SYNCHRONIZERS
  logic [1:0] pclk_reset_sync;
  logic [1:0] dsp_reset_sync;
  logic       pclk_live;
  logic       dsp_live;

  always_ff @(posedge pclk or negedge presetn)
    if (!presetn)
      pclk_reset_sync <= 2'b00;
    else
      pclk_reset_sync <= {pclk_reset_sync[0], 1'b1};

  always_ff @(posedge clk_dsp or negedge rst_dsp_n)
    if (!rst_dsp_n)
      dsp_reset_sync <= 2'b00;
    else
      dsp_reset_sync <= {dsp_reset_sync[0], 1'b1};

  assign pclk_live = pclk_reset_sync[1];
  assign dsp_live = dsp_reset_sync[1];

  // CROSSING REGISTERS
  config_t    cfg;            // APB registers
  config_t    cfg_held;
  logic       cfg_req;
  logic       dirty;
  logic [1:0] cfg_ack_sync;
  logic [1:0] need_cfg_sync;
  config_t    dsp_cfg;        // clk_dsp copy
  logic       cfg_ack;
  logic [1:0] cfg_req_sync;
  logic       need_cfg;
  logic       configured;

  status_t    live;
  status_t    sts_held;
  logic       sts_req;
  logic       sts_resend;
  logic [1:0] sts_ack_sync;
  status_t    status;         // APB copy
  logic       sts_ack;
  logic [1:0] sts_req_sync;
  logic [1:0] ready_sync;
  logic       ready;

  // APB DECODE
  logic        access;
  logic        mapped;
  logic        needs_ready;
  logic        read_error;
  logic [31:0] read_value;
  logic [2:0]  row_index;
  logic [2:0]  thresh_index;
  logic [29:0] staged_weights;
  logic        staged_valid;
  logic [2:0]  staged_row;

  assign row_index = apb_paddr[5:3];
  assign thresh_index = 3'(apb_paddr[4:2]);

  always_comb begin
    mapped = 1'b1;
    needs_ready = 1'b0;
    read_value = '0;
    if (apb_paddr[1:0] != 2'b00)
      mapped = 1'b0;
    else if (apb_paddr == 12'h000)
      read_value = {19'd0, cfg.exponent, 1'b0, cfg.manual_class, 2'b00, cfg.auto_mode, cfg.enable};
    else if (apb_paddr == 12'h004)
      read_value = {22'd0, status.accepting, ready_sync[1], 1'b0, status.auto_class, 1'b0, status.active_class};
    else if (apb_paddr >= 12'h008 && apb_paddr <= 12'h024) begin
      needs_ready = 1'b1;
      case (apb_paddr[5:2])
        4'h2: read_value = 32'(status.intervals);
        4'h3: read_value = 32'(status.nv);
        4'h4: read_value = status.ts2[31:0];
        4'h5: read_value = 32'(status.ts2[35:32]);
        4'h6: read_value = status.ts4[31:0];
        4'h7: read_value = 32'(status.ts4[43:32]);
        4'h8: read_value = status.tsi[31:0];
        default: read_value = 32'(status.tsi[43:32]);
      endcase
    end
    else if (apb_paddr >= 12'h040 && apb_paddr <= 12'h058)
      read_value = 32'(cfg.thresh[thresh_index]);
    else if (apb_paddr >= 12'h080 && apb_paddr <= 12'h0bc) begin
      if (apb_paddr[2])
        read_value = 32'(cfg.row[row_index][2:0]);
      else
        read_value = 32'(cfg.row[row_index][32:3]);
    end
    else
      mapped = 1'b0;
  end

  assign access = apb_psel && apb_penable && pclk_live;
  assign read_error = !mapped || (needs_ready && !ready_sync[1]);

  // Read data and its error are taken at the end of the setup phase. The capture has no reset, so that an access
  // set up in the last cycle of the APB reset still completes with the register contents.
  logic [31:0] read_data;
  logic        read_failed;

  always_ff @(posedge pclk)
    if (apb_psel && !apb_penable) begin
      read_data <= read_error ? 32'd0 : read_value;
      read_failed <= read_error;
    end

  assign apb_pready = pclk_live;
  assign apb_pslverr = access && (apb_pwrite ? !mapped : read_failed);
  assign apb_prdata = (access && !apb_pwrite) ? read_data : 32'd0;

  // APB SIDE
  logic       write_done;
  logic       write_config;
  logic [4:0] written_exponent;

  assign write_done = access && apb_pwrite && mapped;
  assign write_config = write_done && (apb_paddr == 12'h000 || (apb_paddr >= 12'h040 && apb_paddr <= 12'h058)
                                       || (apb_paddr >= 12'h080 && apb_paddr <= 12'h0bc && apb_paddr[2]));
  assign written_exponent = apb_pwdata[12:8];

  always_ff @(posedge pclk) begin
    if (!pclk_live) begin
      cfg <= default_config();
      cfg_held <= default_config();
      cfg_req <= 1'b0;
      dirty <= 1'b1;
      cfg_ack_sync <= 2'b00;
      need_cfg_sync <= 2'b00;
      staged_weights <= '0;
      staged_valid <= 1'b0;
      staged_row <= 3'd0;
      status <= '0;
      sts_ack <= 1'b0;
      sts_req_sync <= 2'b00;
      ready_sync <= 2'b00;
    end
    else begin
      cfg_ack_sync <= {cfg_ack_sync[0], cfg_ack};
      need_cfg_sync <= {need_cfg_sync[0], need_cfg};
      sts_req_sync <= {sts_req_sync[0], sts_req};
      ready_sync <= {ready_sync[0], ready};

      // register writes
      if (write_done) begin
        if (apb_paddr == 12'h000) begin
          cfg.enable <= apb_pwdata[0];
          cfg.auto_mode <= apb_pwdata[1];
          cfg.manual_class <= apb_pwdata[6:4];
          if (written_exponent < 5'd10)
            cfg.exponent <= 5'd10;
          else if (written_exponent > 5'd16)
            cfg.exponent <= 5'd16;
          else
            cfg.exponent <= written_exponent;
        end
        if (apb_paddr >= 12'h040 && apb_paddr <= 12'h058)
          cfg.thresh[thresh_index] <= apb_pwdata[11:0];
        if (apb_paddr >= 12'h080 && apb_paddr <= 12'h0bc) begin
          if (!apb_paddr[2]) begin
            staged_weights <= apb_pwdata[29:0];
            staged_valid <= 1'b1;
            staged_row <= row_index;
          end
          else begin
            cfg.row[row_index][2:0] <= apb_pwdata[2:0];
            if (staged_valid && staged_row == row_index)
              cfg.row[row_index][32:3] <= staged_weights;
            staged_valid <= 1'b0;
          end
        end
      end

      // configuration request
      if (dirty && cfg_req == cfg_ack_sync[1]) begin
        cfg_held <= cfg;
        cfg_req <= !cfg_req;
        dirty <= 1'b0;
      end
      if (write_config || need_cfg_sync[1])
        dirty <= 1'b1;

      // status capture
      if (sts_req_sync[1] != sts_ack) begin
        status <= sts_held;
        sts_ack <= sts_req_sync[1];
      end
    end
  end

  // CLK_DSP SIDE
  logic [5:0]       hold_count;
  logic             tiles_up;
  longint           frame_index;  // cycles since T = 0, never wraps
  logic             accept;
  logic [LATENCY-1:0] accept_pipe;
  logic [15:0]      vb_q;
  logic [50:0]      bc_q;
  logic             rst_chain_q;

  logic             announced;
  logic [2:0]       last_class;
  row_t             last_row;
  logic [5:0]       pending_count;
  logic             pending_fresh;
  logic             row_reached;
  logic [2:0]       wanted_class;
  row_t             wanted_row;
  logic             latch_launch;
  logic             class_launch;
  logic [15:0]      launch_frame;

  longint           next_boundary;
  longint           boundary;
  logic             have_boundary;
  logic [4:0]       interval_exponent;
  logic [4:0]       closed_exponent;
  logic [16:0]      nv_count;
  logic [16:0]      nv_closed;
  longint           boundary_offset;
  logic [35:0]      ts2_sum;
  logic [43:0]      ts4_sum;
  logic [43:0]      tsi_sum;
  logic [2:0]       result_class;
  logic [2:0]       active_class;
  logic [2:0]       auto_class;
  logic [15:0]      interval_count;
  logic [16:0]      nv_status;
  logic [35:0]      ts2_status;
  logic [43:0]      ts4_status;
  logic [43:0]      tsi_status;

  assign tiles_up = (hold_count == 6'(RESET_HOLD + TILE_WAIT));
  assign ready = tiles_up && configured;
  assign accept = eq_valid && ready && dsp_cfg.enable && row_reached;

  assign live.active_class = active_class;
  assign live.auto_class = auto_class;
  assign live.accepting = ready && dsp_cfg.enable && row_reached;
  assign live.intervals = interval_count;
  assign live.nv = nv_status;
  assign live.ts2 = ts2_status;
  assign live.ts4 = ts4_status;
  assign live.tsi = tsi_status;

  assign wanted_class = dsp_cfg.auto_mode ? auto_class : dsp_cfg.manual_class;
  assign wanted_row = dsp_cfg.row[wanted_class];
  assign launch_frame = 16'(frame_index + LAUNCH_AHEAD + 1);
  assign latch_launch = tiles_up && (frame_index + LAUNCH_AHEAD + 1 == next_boundary);
  assign class_launch = ready && dsp_cfg.enable && pending_count == 0 && !latch_launch
                        && (!announced || wanted_class != last_class || wanted_row != last_row);
  assign boundary_offset = frame_index - boundary;

  always_ff @(posedge clk_dsp) begin
    if (!dsp_live) begin
      dsp_cfg <= default_config();
      cfg_ack <= 1'b0;
      cfg_req_sync <= 2'b00;
      need_cfg <= 1'b1;
      configured <= 1'b0;
      sts_held <= '0;
      sts_req <= 1'b0;
      sts_resend <= 1'b0;
      sts_ack_sync <= 2'b00;
      active_class <= 3'd0;
      auto_class <= 3'd0;
      interval_count <= '0;
      nv_status <= '0;
      ts2_status <= '0;
      ts4_status <= '0;
      tsi_status <= '0;
      hold_count <= '0;
      rst_chain_q <= 1'b0;
      frame_index <= 0;
      accept_pipe <= '0;
      vb_q <= '0;
      bc_q <= '0;
      announced <= 1'b0;
      last_class <= 3'd0;
      last_row <= '0;
      pending_count <= '0;
      pending_fresh <= 1'b0;
      row_reached <= 1'b0;
      next_boundary <= 0;
      boundary <= 0;
      have_boundary <= 1'b0;
      interval_exponent <= 5'd0;
      closed_exponent <= 5'd0;
      nv_count <= '0;
      nv_closed <= '0;
      ts2_sum <= '0;
      ts4_sum <= '0;
      tsi_sum <= '0;
      result_class <= 3'd0;
    end
    else begin
      cfg_req_sync <= {cfg_req_sync[0], cfg_req};
      sts_ack_sync <= {sts_ack_sync[0], sts_ack};

      // reset chain and time base
      if (!tiles_up)
        hold_count <= hold_count + 6'd1;
      if (hold_count >= 6'(RESET_HOLD - 1))
        rst_chain_q <= 1'b1;
      if (tiles_up)
        frame_index <= frame_index + 1;

      // acceptance
      vb_q <= {16{accept}};
      accept_pipe <= {accept_pipe[LATENCY-2:0], accept};

      // announcements
      if (latch_launch)
        bc_q <= {33'd0, launch_frame, 1'b1, 1'b1};
      else if (class_launch)
        bc_q <= {wanted_row, launch_frame, 1'b0, 1'b1};
      else
        bc_q <= '0;
      // The count runs through the announced frame and the 16 cycles that must follow it.
      if (class_launch) begin
        announced <= 1'b1;
        last_class <= wanted_class;
        last_row <= wanted_row;
        pending_count <= 6'(LAUNCH_AHEAD + CLASS_GAP);
        pending_fresh <= 1'b1;
      end
      else if (pending_count != 0)
        pending_count <= pending_count - 6'd1;
      if (pending_count == 6'(CLASS_GAP + 1)) begin
        active_class <= last_class;
        if (pending_fresh)
          row_reached <= 1'b1;
      end

      // interval boundaries
      if (tiles_up && frame_index == 0) begin
        next_boundary <= longint'(1) << dsp_cfg.exponent;
        interval_exponent <= dsp_cfg.exponent;
      end
      if (tiles_up && frame_index != 0 && frame_index == next_boundary) begin
        boundary <= next_boundary;
        have_boundary <= 1'b1;
        next_boundary <= next_boundary + (longint'(1) << dsp_cfg.exponent);
        interval_exponent <= dsp_cfg.exponent;
        closed_exponent <= interval_exponent;
        nv_closed <= nv_count;
        nv_count <= 17'(accept);
        ts2_sum <= '0;
        ts4_sum <= '0;
        tsi_sum <= '0;
      end
      else
        nv_count <= nv_count + 17'(accept);

      // statistics words from the chain, the upper words arrive zero-extended
      if (have_boundary && boundary_offset >= WORDS_FIRST && boundary_offset < WORDS_END) begin
        case ((boundary_offset - WORDS_FIRST) % 5)
          0: ts2_sum <= ts2_sum + 36'(tile_st);
          1: ts4_sum <= ts4_sum + 44'(tile_st);
          2: ts4_sum <= ts4_sum + 44'({tile_st[7:0], 32'd0});
          3: tsi_sum <= tsi_sum + 44'(tile_st);
          default: tsi_sum <= tsi_sum + 44'({tile_st[7:0], 32'd0});
        endcase
      end

      // class decision and results
      if (have_boundary && boundary_offset == WORDS_END)
        result_class <= snr_class(ts2_sum, ts4_sum, nv_closed, closed_exponent, dsp_cfg.thresh, auto_class);
      if (have_boundary && boundary_offset == RESULT_CYCLE - 1) begin
        auto_class <= result_class;
        interval_count <= interval_count + 16'd1;
        nv_status <= nv_closed;
        ts2_status <= ts2_sum;
        ts4_status <= ts4_sum;
        tsi_status <= tsi_sum;
      end

      // status request, repeated after a configuration copy
      if ((live != sts_held || sts_resend) && sts_req == sts_ack_sync[1]) begin
        sts_held <= live;
        sts_req <= !sts_req;
        sts_resend <= 1'b0;
      end

      // configuration copy, a rise of enable restarts the announcements
      if (cfg_req_sync[1] != cfg_ack) begin
        dsp_cfg <= cfg_held;
        cfg_ack <= cfg_req_sync[1];
        configured <= 1'b1;
        need_cfg <= 1'b0;
        sts_resend <= 1'b1;
        if (!dsp_cfg.enable && cfg_held.enable) begin
          announced <= 1'b0;
          row_reached <= 1'b0;
          pending_fresh <= 1'b0;
        end
      end
    end
  end

  // OUTPUTS
  assign dr_valid = accept_pipe[LATENCY-1];
  assign tile_vb = vb_q;
  assign tile_bc = bc_q;
  assign tile_rst_n = rst_chain_q;
  assign tile_scan_en = scan_en;
  assign scan_out = 2'b00;

endmodule
