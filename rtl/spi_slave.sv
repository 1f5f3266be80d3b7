module spi_slave (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         test_mode,
  input  wire         spi_sck,
  input  wire         spi_cs_n,
  input  wire         spi_mosi,
  output wire         spi_miso,
  output wire         spi_miso_en,
  output logic        reg_request,
  output wire         reg_write,
  output wire         reg_burst,
  output wire  [6:0]  reg_addr,
  output wire  [15:0] reg_wdata,
  input  wire         reg_ack,
  input  wire  [15:0] reg_rdata
);

  typedef enum logic [1:0] {
    COMMAND,
    TURNAROUND,
    DATA
  } phase_t;

  logic        spi_clk;
  logic        frame_rst_n;
  phase_t      phase;
  logic [3:0]  bit_count;
  logic [14:0] rx_shift;
  logic [15:0] tx_shift;
  logic        frame_read;
  logic [6:0]  next_addr;
  logic        req_toggle;
  logic        req_write;
  logic        req_burst;
  logic [6:0]  req_addr;
  logic [15:0] req_wdata;
  logic        ack_toggle;
  logic        ack_sync;
  logic        command_end;
  logic        command_read;
  logic [6:0]  command_addr;
  logic        word_start;
  logic        word_end;
  logic        read_request;
  logic        write_request;
  logic        tx_load;
  logic        request_sync;
  logic        request_seen;
  logic        new_request;
  logic        cs_high_sync;
  logic        cs_seen;

  // shift clock, clk_in in scan
  clock_mux u_clock_mux (
    .clk0(spi_sck),
    .clk1(clk),
    .select(test_mode),
    .clk(spi_clk)
  );

  // chip select clears only the frame state, and only outside scan
  assign frame_rst_n = rst_n & (~spi_cs_n | test_mode);

  // frame decode
  assign command_end = phase == COMMAND && bit_count == 4'd7;
  assign command_read = rx_shift[6];
  assign command_addr = {rx_shift[5:0], spi_mosi};
  assign word_start = phase == DATA && bit_count == 4'd0;
  assign word_end = phase == DATA && bit_count == 4'd15;
  assign read_request = (command_end && command_read) || (word_start && frame_read);
  assign write_request = word_end && !frame_read;

  // frame state
  always_ff @(posedge spi_clk or negedge frame_rst_n) begin
    if (!frame_rst_n) begin
      phase <= COMMAND;
      bit_count <= '0;
      rx_shift <= '0;
    end else begin
      rx_shift <= {rx_shift[13:0], spi_mosi};
      bit_count <= bit_count + 4'd1;
      if (command_end) begin
        phase <= command_read ? TURNAROUND : DATA;
        bit_count <= '0;
      end else if (phase == TURNAROUND && bit_count == 4'd7) begin
        phase <= DATA;
        bit_count <= '0;
      end
    end
  end

  // request fields, held until the next request and complete at the last rising edge that carries them
  // a burst request is the read fetched ahead when the previous word starts to shift out
  always_ff @(posedge spi_clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_read <= 1'b0;
      next_addr <= '0;
      req_toggle <= 1'b0;
      req_write <= 1'b0;
      req_burst <= 1'b0;
      req_addr <= '0;
      req_wdata <= '0;
    end else begin
      if (command_end) begin
        frame_read <= command_read;
        next_addr <= command_addr + {6'd0, command_read};
      end else if (read_request || write_request) begin
        next_addr <= next_addr + 7'd1;
      end
      if (read_request || write_request) begin
        req_toggle <= ~req_toggle;
        req_write <= write_request;
        req_burst <= read_request && !command_end;
        req_addr <= command_end ? command_addr : next_addr;
      end
      if (write_request) begin
        req_wdata <= {rx_shift, spi_mosi};
      end
    end
  end

  sync_bit u_ack_sync (
    .clk(spi_clk),
    .rst_n(rst_n),
    .d(ack_toggle),
    .q(ack_sync)
  );

  // read data leaves on the falling edge
  assign tx_load = frame_read && word_start;

  always_ff @(negedge spi_clk or negedge frame_rst_n) begin
    if (!frame_rst_n) begin
      tx_shift <= '0;
    end else if (tx_load) begin
      tx_shift <= (ack_sync == req_toggle) ? reg_rdata : 16'd0;
    end else begin
      tx_shift <= {tx_shift[14:0], 1'b0};
    end
  end

  assign spi_miso = tx_shift[15];
  assign spi_miso_en = rst_n & ~spi_cs_n;

  // core side
  assign reg_write = req_write;
  assign reg_burst = req_burst;
  assign reg_addr = req_addr;
  assign reg_wdata = req_wdata;

  sync_bit u_request_sync (
    .clk(clk),
    .rst_n(rst_n),
    .d(req_toggle),
    .q(request_sync)
  );

  sync_bit u_cs_sync (
    .clk(clk),
    .rst_n(rst_n),
    .d(spi_cs_n),
    .q(cs_high_sync)
  );

  assign new_request = request_sync != request_seen;

  // requests before chip select is seen high belong to a frame cut by reset and are acknowledged unused
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_seen <= 1'b0;
      reg_request <= 1'b0;
      cs_seen <= 1'b0;
      ack_toggle <= 1'b0;
    end else begin
      request_seen <= request_sync;
      reg_request <= new_request && cs_seen;
      cs_seen <= cs_seen || cs_high_sync;
      ack_toggle <= ack_toggle ^ (reg_ack || (new_request && !cs_seen));
    end
  end

endmodule
