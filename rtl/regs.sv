module regs (
  input  wire               clk,
  input  wire               rst_n,
  input  wire               reg_request,
  input  wire               reg_write,
  input  wire               reg_burst,
  input  wire  [6:0]        reg_addr,
  input  wire  [15:0]       reg_wdata,
  output logic              reg_ack,
  output logic [15:0]       reg_rdata,
  output wire               run,
  output wire               vad_force,
  output wire               tdm_en,
  output wire  [15:0]       vad_energy_th,
  output wire  [15:0]       vad_spread_th,
  output logic [2:0]        smooth,
  output logic              irq,
  input  wire               capture_run,
  input  wire               bist_active,
  input  wire               fresh_start,
  input  wire               hop_process,
  input  wire  [15:0]       hop_count,
  input  wire               decision_valid,
  input  wire               vad_fire,
  input  wire  [15:0]       vad_energy,
  input  wire  [15:0]       vad_spread,
  input  wire               search_done,
  input  wire  [28*8-1:0]   peak_lag,
  input  wire  [28*16-1:0]  peak_height,
  output logic              plane_read,
  output wire  [4:0]        plane_pair,
  output wire  [7:0]        plane_lag,
  input  wire  [15:0]       plane_rdata,
  input  wire               plane_rdata_valid
);

  localparam logic [6:0] ADDR_ID = 7'h00;
  localparam logic [6:0] ADDR_CTRL = 7'h01;
  localparam logic [6:0] ADDR_STATUS = 7'h02;
  localparam logic [6:0] ADDR_HOP_COUNT = 7'h03;
  localparam logic [6:0] ADDR_HOP_LATENCY_LO = 7'h04;
  localparam logic [6:0] ADDR_HOP_LATENCY_HI = 7'h05;
  localparam logic [6:0] ADDR_VAD_ENERGY_TH = 7'h06;
  localparam logic [6:0] ADDR_VAD_SPREAD_TH = 7'h07;
  localparam logic [6:0] ADDR_VAD_ENERGY = 7'h08;
  localparam logic [6:0] ADDR_VAD_SPREAD = 7'h09;
  localparam logic [6:0] ADDR_PLANE_INDEX = 7'h0c;
  localparam logic [6:0] ADDR_PLANE_DATA = 7'h0d;
  localparam logic [15:0] CHIP_ID = 16'h551c;

  logic [6:0]  ctrl_q;
  logic        irq_voice;
  logic [15:0] energy_th_q;
  logic [15:0] spread_th_q;
  logic [12:0] plane_index;
  logic        hop_done;
  logic        voice_done;
  logic        fresh;
  logic        busy;
  logic        search_pending;
  logic [19:0] latency_count;
  logic [19:0] hop_latency;
  logic        vad_result;
  logic [15:0] energy_result;
  logic [15:0] spread_result;
  logic [15:0] decision_energy;
  logic [15:0] decision_spread;
  logic [7:0]  result_lag [28];
  logic [15:0] result_height [28];
  logic        plane_wait;
  logic        host_write;
  logic        host_read;
  logic        plane_access;
  logic        plane_done;
  logic        plane_answer;
  logic        lag_pending;
  logic        lag_advance;
  logic        drop;
  logic        report_quiet;
  logic        report_search;
  logic        report;
  logic        status_write;
  logic        hop_done_next;
  logic        voice_done_next;
  logic        irq_en_next;
  logic        irq_voice_next;
  logic [15:0] read_value;
  // kept as nets, so that the layout adds the two read bits beside the release 1.0 read multiplexer
  (* keep *) logic read_status;
  (* keep *) logic read_ctrl;
  logic [4:0]  result_index;

  assign host_write = reg_request && reg_write;
  assign host_read = reg_request && !reg_write;
  assign plane_access = host_read && reg_addr == ADDR_PLANE_DATA;
  assign status_write = host_write && reg_addr == ADDR_STATUS;

  // configuration
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ctrl_q <= 7'h20;
      energy_th_q <= 16'h2000;
      spread_th_q <= 16'h1000;
    end else if (host_write) begin
      if (reg_addr == ADDR_CTRL) begin
        ctrl_q <= reg_wdata[6:0];
      end
      if (reg_addr == ADDR_VAD_ENERGY_TH) begin
        energy_th_q <= reg_wdata;
      end
      if (reg_addr == ADDR_VAD_SPREAD_TH) begin
        spread_th_q <= reg_wdata;
      end
    end
  end

  // interrupt source select, beside the other control bits
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      irq_voice <= 1'b0;
    end else if (host_write && reg_addr == ADDR_CTRL) begin
      irq_voice <= reg_wdata[7];
    end
  end

  assign run = ctrl_q[0];
  assign vad_force = ctrl_q[1];
  assign tdm_en = ctrl_q[2];
  assign vad_energy_th = energy_th_q;
  assign vad_spread_th = spread_th_q;

  // hop tracking, dropped when bist stops the datapath
  assign drop = bist_active || !capture_run;
  assign report_quiet = busy && !search_pending && decision_valid && !vad_fire;
  assign report_search = search_pending && search_done;
  assign report = !drop && (report_quiet || report_search);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
      search_pending <= 1'b0;
      latency_count <= '0;
      decision_energy <= '0;
      decision_spread <= '0;
      smooth <= 3'd2;
    end else begin
      if (drop) begin
        busy <= 1'b0;
        search_pending <= 1'b0;
      end else if (hop_process) begin
        busy <= 1'b1;
        search_pending <= 1'b0;
      end else if (report) begin
        busy <= 1'b0;
        search_pending <= 1'b0;
      end else if (busy && decision_valid && vad_fire) begin
        search_pending <= 1'b1;
      end
      if (hop_process) begin
        latency_count <= 20'd1;
      end else if (busy) begin
        latency_count <= latency_count + 20'd1;
      end
      if (decision_valid) begin
        decision_energy <= vad_energy;
        decision_spread <= vad_spread;
        smooth <= ctrl_q[6:4];
      end
    end
  end

  // results, all loaded in the report cycle
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hop_latency <= '0;
      vad_result <= 1'b0;
      energy_result <= '0;
      spread_result <= '0;
    end else if (report) begin
      hop_latency <= latency_count;
      vad_result <= report_search;
      energy_result <= report_search ? decision_energy : vad_energy;
      spread_result <= report_search ? decision_spread : vad_spread;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int pair = 0; pair < 28; pair++) begin
        result_lag[pair] <= '0;
        result_height[pair] <= '0;
      end
    end else if (report_search && !drop) begin
      for (int pair = 0; pair < 28; pair++) begin
        result_lag[pair] <= peak_lag[pair*8 +: 8];
        result_height[pair] <= peak_height[pair*16 +: 16];
      end
    end
  end

  // status flags, a hardware set wins over a host clear
  assign hop_done_next = report || (hop_done && !(status_write && reg_wdata[0]));
  assign voice_done_next = (report && report_search) || (voice_done && !(status_write && reg_wdata[4]));
  assign irq_en_next = (host_write && reg_addr == ADDR_CTRL) ? reg_wdata[3] : ctrl_q[3];
  assign irq_voice_next = (host_write && reg_addr == ADDR_CTRL) ? reg_wdata[7] : irq_voice;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hop_done <= 1'b0;
      voice_done <= 1'b0;
      fresh <= 1'b0;
      irq <= 1'b0;
    end else begin
      hop_done <= hop_done_next;
      voice_done <= voice_done_next;
      fresh <= fresh_start || (fresh && !(status_write && reg_wdata[2]));
      irq <= irq_en_next && (irq_voice_next ? voice_done_next : hop_done_next);
    end
  end

  // plane index and host read of the plane
  // the lag advances only once the host starts to shift the word out, which the next request of the burst tells,
  // so that a PLANE_DATA word fetched ahead but never read leaves the index alone
  assign plane_pair = plane_index[12:8] > 5'd27 ? 5'd27 : plane_index[12:8];
  assign plane_lag = plane_index[7:0];
  assign plane_done = plane_wait && (plane_rdata_valid || bist_active);
  assign plane_answer = plane_done || (plane_access && bist_active);
  assign lag_advance = reg_request && reg_burst && lag_pending;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      plane_index <= '0;
      plane_read <= 1'b0;
      plane_wait <= 1'b0;
      lag_pending <= 1'b0;
    end else begin
      plane_read <= plane_access && !bist_active;
      if (plane_access && !bist_active) begin
        plane_wait <= 1'b1;
      end else if (plane_done) begin
        plane_wait <= 1'b0;
      end
      if (plane_answer) begin
        lag_pending <= 1'b1;
      end else if (reg_request) begin
        lag_pending <= 1'b0;
      end
      if (host_write && reg_addr == ADDR_PLANE_INDEX) begin
        plane_index <= reg_wdata[12:0];
      end else if (lag_advance) begin
        plane_index[7:0] <= plane_index[7:0] + 8'd1;
      end
    end
  end

  // read data
  assign result_index = reg_addr[4:0] - 5'd16;

  always_comb begin
    read_value = '0;
    case (reg_addr)
      ADDR_ID: read_value = CHIP_ID;
      ADDR_CTRL: read_value = {9'd0, ctrl_q};
      ADDR_STATUS: read_value = {12'd0, busy, fresh, vad_result, hop_done};
      ADDR_HOP_COUNT: read_value = hop_count;
      ADDR_HOP_LATENCY_LO: read_value = hop_latency[15:0];
      ADDR_HOP_LATENCY_HI: read_value = {12'd0, hop_latency[19:16]};
      ADDR_VAD_ENERGY_TH: read_value = energy_th_q;
      ADDR_VAD_SPREAD_TH: read_value = spread_th_q;
      ADDR_VAD_ENERGY: read_value = energy_result;
      ADDR_VAD_SPREAD: read_value = spread_result;
      ADDR_PLANE_INDEX: read_value = {3'd0, plane_index};
      default: begin
        if (reg_addr >= 7'h10 && reg_addr <= 7'h2b) begin
          read_value = {8'd0, result_lag[result_index]};
        end else if (reg_addr >= 7'h30 && reg_addr <= 7'h4b) begin
          read_value = result_height[result_index];
        end
      end
    endcase
  end

  // the two new bits join the read data beside the multiplexer, which reads zero there
  assign read_status = host_read && !plane_done && reg_addr == ADDR_STATUS;
  assign read_ctrl = host_read && !plane_done && reg_addr == ADDR_CTRL;

  // answer
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reg_ack <= 1'b0;
      reg_rdata <= '0;
    end else begin
      reg_ack <= (reg_request && !(plane_access && !bist_active)) || plane_done;
      if (plane_done) begin
        reg_rdata <= plane_rdata_valid ? plane_rdata : 16'd0;
      end else if (plane_access) begin
        reg_rdata <= 16'd0;
      end else if (host_read) begin
        reg_rdata <= read_value;
      end
      if (read_status && voice_done) begin
        reg_rdata[4] <= 1'b1;
      end
      if (read_ctrl && irq_voice) begin
        reg_rdata[7] <= 1'b1;
      end
    end
  end

endmodule
