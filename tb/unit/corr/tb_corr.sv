module memory_model #(
  parameter int WORDS = 512
) (
  input  wire         clk,
  input  wire         enable,
  input  wire         write,
  input  wire  [8:0]  addr,
  input  wire  [63:0] wdata,
  input  wire  [63:0] wmask,
  output logic [63:0] rdata
);
  logic [63:0] mem [WORDS];
  logic [63:0] macro_q;
  logic        pending_q = 1'b0;

  always @(posedge clk) begin
    pending_q <= enable & ~write;
    if (enable && write) begin
      mem[addr] <= (mem[addr] & ~wmask) | (wdata & wmask);
    end
    if (enable && !write) begin
      macro_q <= mem[addr];
    end
    if (pending_q) begin
      rdata <= macro_q;
    end
  end
endmodule

module tb_corr #(
  parameter int LANES = 6,
  parameter int SLOTS = 4
);
  logic clk = 1'b0;
  always #5 clk = ~clk;

  logic rst_n = 1'b0;
  logic capture_run = 1'b0;
  logic bist_active = 1'b0;
  logic init_busy = 1'b0;
  logic [8:0] init_addr = '0;
  logic hop_half = 1'b0;
  logic decision_valid = 1'b0;
  logic vad_fire = 1'b0;
  logic [2:0] smooth = '0;

  logic stage_write = 1'b0;
  logic [8:0] stage_row = '0;
  logic [127:0] stage_data = '0;
  logic stage_read = 1'b0;
  logic [8:0] stage_read_row = '0;
  wire [127:0] stage_rdata;
  logic polar_valid = 1'b0;
  logic [11:0] polar_phase = '0;
  logic [3:0] polar_class = '0;
  logic [8:0] polar_index = '0;
  logic [2:0] polar_mic = '0;

  wire row_read;
  wire [8:0] row_addr;
  wire [127:0] row_data;

  wire group_valid;
  wire [4:0] group_pair;
  wire [7:0] group_base;
  wire [LANES*16-1:0] group_sums;
  wire [LANES-1:0] group_lane_valid;
  wire group_last;

  wire fold_valid;
  wire [4:0] fold_pair;
  wire [7:0] fold_lag;
  wire [15:0] fold_value;
  wire fold_last;

  logic plane_read = 1'b0;
  logic [4:0] plane_pair = '0;
  logic [7:0] plane_lag = '0;
  wire [15:0] plane_rdata;
  wire plane_rdata_valid;

  wire search_done;
  wire [28*8-1:0] peak_lag;
  wire [28*16-1:0] peak_height;

  wire ph_enable [2];
  wire ph_write [2];
  wire [8:0] ph_addr [2];
  wire [63:0] ph_wdata [2];
  wire [63:0] ph_wmask [2];
  wire [63:0] ph_rdata [2];
  wire pl_enable [4];
  wire pl_write [4];
  wire [8:0] pl_addr [4];
  wire [63:0] pl_wdata [4];
  wire [63:0] pl_wmask [4];
  wire [63:0] pl_rdata [4];

  phase_store u_phase_store (
    .clk(clk), .hop_half(hop_half),
    .stage_write(stage_write), .stage_row(stage_row), .stage_data(stage_data),
    .stage_read(stage_read), .stage_read_row(stage_read_row), .stage_rdata(stage_rdata),
    .polar_valid(polar_valid), .polar_phase(polar_phase), .polar_class(polar_class),
    .polar_index(polar_index), .polar_mic(polar_mic),
    .row_read(row_read), .row_addr(row_addr), .row_data(row_data),
    .ph0_enable(ph_enable[0]), .ph0_write(ph_write[0]), .ph0_addr(ph_addr[0]),
    .ph0_wdata(ph_wdata[0]), .ph0_wmask(ph_wmask[0]), .ph0_rdata(ph_rdata[0]),
    .ph1_enable(ph_enable[1]), .ph1_write(ph_write[1]), .ph1_addr(ph_addr[1]),
    .ph1_wdata(ph_wdata[1]), .ph1_wmask(ph_wmask[1]), .ph1_rdata(ph_rdata[1])
  );

  corr_engine #(.LANES(LANES), .SLOTS(SLOTS)) u_corr_engine (
    .clk(clk), .rst_n(rst_n), .scan_en(1'b0), .capture_run(capture_run), .bist_active(bist_active),
    .decision_valid(decision_valid), .vad_fire(vad_fire), .hop_half(hop_half),
    .row_read(row_read), .row_addr(row_addr), .row_data(row_data),
    .group_valid(group_valid), .group_pair(group_pair), .group_base(group_base),
    .group_sums(group_sums), .group_lane_valid(group_lane_valid), .group_last(group_last)
  );

  plane_update #(.LANES(LANES)) u_plane_update (
    .clk(clk), .rst_n(rst_n), .capture_run(capture_run), .bist_active(bist_active),
    .init_busy(init_busy), .init_addr(init_addr),
    .group_valid(group_valid), .group_pair(group_pair), .group_base(group_base),
    .group_sums(group_sums), .group_lane_valid(group_lane_valid), .group_last(group_last),
    .smooth(smooth),
    .fold_valid(fold_valid), .fold_pair(fold_pair), .fold_lag(fold_lag),
    .fold_value(fold_value), .fold_last(fold_last),
    .plane_read(plane_read), .plane_pair(plane_pair), .plane_lag(plane_lag),
    .plane_rdata(plane_rdata), .plane_rdata_valid(plane_rdata_valid),
    .pl0_enable(pl_enable[0]), .pl0_write(pl_write[0]), .pl0_addr(pl_addr[0]),
    .pl0_wdata(pl_wdata[0]), .pl0_wmask(pl_wmask[0]), .pl0_rdata(pl_rdata[0]),
    .pl1_enable(pl_enable[1]), .pl1_write(pl_write[1]), .pl1_addr(pl_addr[1]),
    .pl1_wdata(pl_wdata[1]), .pl1_wmask(pl_wmask[1]), .pl1_rdata(pl_rdata[1]),
    .pl2_enable(pl_enable[2]), .pl2_write(pl_write[2]), .pl2_addr(pl_addr[2]),
    .pl2_wdata(pl_wdata[2]), .pl2_wmask(pl_wmask[2]), .pl2_rdata(pl_rdata[2]),
    .pl3_enable(pl_enable[3]), .pl3_write(pl_write[3]), .pl3_addr(pl_addr[3]),
    .pl3_wdata(pl_wdata[3]), .pl3_wmask(pl_wmask[3]), .pl3_rdata(pl_rdata[3])
  );

  peak_search u_peak_search (
    .clk(clk), .rst_n(rst_n), .scan_en(1'b0), .capture_run(capture_run), .bist_active(bist_active),
    .fold_valid(fold_valid), .fold_pair(fold_pair), .fold_lag(fold_lag),
    .fold_value(fold_value), .fold_last(fold_last),
    .search_done(search_done), .peak_lag(peak_lag), .peak_height(peak_height)
  );

  genvar g;
  generate
    for (g = 0; g < 2; g++) begin : g_ph
      memory_model u_mem (.clk(clk), .enable(ph_enable[g]), .write(ph_write[g]), .addr(ph_addr[g]),
                          .wdata(ph_wdata[g]), .wmask(ph_wmask[g]), .rdata(ph_rdata[g]));
    end
    for (g = 0; g < 4; g++) begin : g_pl
      memory_model u_mem (.clk(clk), .enable(pl_enable[g]), .write(pl_write[g]), .addr(pl_addr[g]),
                          .wdata(pl_wdata[g]), .wmask(pl_wmask[g]), .rdata(pl_rdata[g]));
    end
  endgenerate

  // expected values
  logic [127:0] rows_a [256];
  logic [127:0] rows_b [256];
  logic [127:0] rows_c [256];
  logic [15:0] corr_a [28*256];
  logic [15:0] corr_b [28*256];
  logic [15:0] corr_c [28*256];
  logic [15:0] plane_1 [28*256];
  logic [15:0] plane_2 [28*256];
  logic [15:0] plane_4 [28*256];
  logic [15:0] plane_5 [28*256];
  logic [7:0] peak_lag_1 [28];
  logic [7:0] peak_lag_2 [28];
  logic [7:0] peak_lag_4 [28];
  logic [7:0] peak_lag_5 [28];
  logic [15:0] peak_height_1 [28];
  logic [15:0] peak_height_2 [28];
  logic [15:0] peak_height_4 [28];
  logic [15:0] peak_height_5 [28];

  logic [15:0] expected_corr [28*256];
  logic [15:0] expected_plane [28*256];
  logic [15:0] previous_plane [28*256];

  int errors = 0;
  int checks = 0;
  int cycle = 0;
  always @(posedge clk) cycle <= cycle + 1;

  task automatic fail(input string message);
    errors++;
    if (errors < 30) $display("ERROR cycle %0d: %s", cycle, message);
  endtask

  // search schedule
  localparam int GROUPS_PER_PAIR = (256 + LANES - 1) / LANES;
  localparam int GROUPS = 28 * GROUPS_PER_PAIR;
  localparam int STRIDE = 256 / SLOTS;

  // release 1.1 delays from the decision, to a group's pulse after its last round and to the first row read
  localparam int PIPELINE = 9;
  localparam int FIRST_READ = 1;

  function automatic int last_round(input int group);
    return (group % SLOTS) * STRIDE + 256 * (group / SLOTS) + 255;
  endfunction

  function automatic int completion(input int group);
    return last_round(group) * SLOTS + group % SLOTS + PIPELINE;
  endfunction

  localparam int ROUNDS = ((GROUPS - 1) % SLOTS) * STRIDE + 256 * ((GROUPS - 1) / SLOTS) + 256;

  // group monitor, order, schedule, and every lane against C(p, l) and its valid bit
  int groups_seen = 0;
  int monitor_groups = 0;
  int search_start = 0;
  int previous_pulse = 0;
  always @(posedge clk) begin
    if (group_valid && monitor_groups != 0) begin
      checks++;
      if (groups_seen >= GROUPS) begin
        fail($sformatf("group %0d beyond the search's %0d groups", groups_seen, GROUPS));
      end else if (int'(group_pair) != groups_seen / GROUPS_PER_PAIR
                   || int'(group_base) != (groups_seen % GROUPS_PER_PAIR) * LANES
                   || group_last != (groups_seen == GROUPS - 1)) begin
        fail($sformatf("completion order, group %0d got pair %0d base %0d last %0b want pair %0d base %0d last %0b",
                       groups_seen, group_pair, group_base, group_last, groups_seen / GROUPS_PER_PAIR,
                       (groups_seen % GROUPS_PER_PAIR) * LANES, groups_seen == GROUPS - 1));
      end
      checks++;
      if (cycle - search_start != completion(groups_seen))
        fail($sformatf("completion of group %0d (pair %0d base %0d) at cycle %0d of the search, want %0d",
                       groups_seen, group_pair, group_base, cycle - search_start, completion(groups_seen)));
      if (groups_seen > 0) begin
        checks++;
        if (cycle - previous_pulse < 256 - SLOTS || cycle - previous_pulse > 256 + SLOTS)
          fail($sformatf("completion spacing %0d cycles before group %0d, outside %0d to %0d",
                         cycle - previous_pulse, groups_seen, 256 - SLOTS, 256 + SLOTS));
      end
      previous_pulse = cycle;
      groups_seen++;
      for (int lane = 0; lane < LANES; lane++) begin
        int lag;
        lag = int'(group_base) + lane;
        checks++;
        if (lag < 256) begin
          if (!group_lane_valid[lane]) fail($sformatf("lane %0d lag %0d not valid", lane, lag));
          if (group_sums[lane*16 +: 16] !== expected_corr[int'(group_pair)*256 + lag])
            fail($sformatf("C pair %0d lag %0d got %0d want %0d", group_pair, lag,
                           $signed(group_sums[lane*16 +: 16]), $signed(expected_corr[int'(group_pair)*256 + lag])));
        end else if (group_lane_valid[lane]) begin
          fail($sformatf("lane %0d lag %0d beyond the grid marked valid", lane, lag));
        end
      end
    end
  end

  // bin row reads, one every SLOTS cycles, round t reading row t mod 256
  int reads_seen = 0;
  int previous_read = 0;
  int monitor_reads = 0;
  logic read_half = 1'b0;
  always @(posedge clk) begin
    if (row_read && monitor_reads != 0) begin
      checks++;
      if (reads_seen == 0) begin
        if (cycle - search_start < FIRST_READ || cycle - search_start >= FIRST_READ + SLOTS)
          fail($sformatf("read rate, first row read at cycle %0d of the search", cycle - search_start));
      end else if (cycle - previous_read != SLOTS) begin
        fail($sformatf("read rate, row read %0d after %0d cycles, want %0d", reads_seen, cycle - previous_read, SLOTS));
      end
      if (reads_seen >= ROUNDS) fail($sformatf("read rate, row read %0d after the last round", reads_seen));
      if (row_addr !== {read_half, 8'(reads_seen % 256)})
        fail($sformatf("row read %0d at address %0d, want %0d", reads_seen, row_addr, {read_half, 8'(reads_seen % 256)}));
      previous_read = cycle;
      reads_seen++;
    end
  end

  // fold monitor, order and value of P'
  int folds_seen = 0;
  int fold_expect_pair = 0;
  int fold_expect_lag = 0;
  always @(posedge clk) begin
    if (fold_valid && monitor_groups != 0) begin
      folds_seen++;
      checks++;
      if (int'(fold_pair) != fold_expect_pair || int'(fold_lag) != fold_expect_lag)
        fail($sformatf("fold order got %0d/%0d want %0d/%0d", fold_pair, fold_lag, fold_expect_pair, fold_expect_lag));
      if (fold_value !== expected_plane[int'(fold_pair)*256 + int'(fold_lag)])
        fail($sformatf("P' pair %0d lag %0d got %0d want %0d", fold_pair, fold_lag, $signed(fold_value),
                       $signed(expected_plane[int'(fold_pair)*256 + int'(fold_lag)])));
      if (fold_last != (fold_pair == 5'd27 && fold_lag == 8'd255)) fail("fold_last misplaced");
      if (fold_expect_lag == 255) begin
        fold_expect_lag = 0;
        fold_expect_pair++;
      end else begin
        fold_expect_lag++;
      end
    end
  end

  // idle monitor while stopped
  logic quiet = 1'b0;
  always @(posedge clk) begin
    if (quiet) begin
      checks++;
      if (row_read || group_valid || fold_valid || search_done) fail("activity while stopped");
      if (bist_active && (pl_enable[0] || pl_enable[1] || pl_enable[2] || pl_enable[3])) fail("plane access during the memory test");
    end
  end

  task automatic tick(input int n = 1);
    repeat (n) @(negedge clk);
  endtask

  task automatic run_init();
    init_busy = 1'b1;
    for (int a = 0; a < 512; a++) begin
      init_addr = 9'(a);
      tick();
    end
    init_busy = 1'b0;
    tick(2);
  endtask

  task automatic host_read(input int pair, input int lag, output logic [15:0] value, output int latency);
    plane_read = 1'b1;
    plane_pair = 5'(pair);
    plane_lag = 8'(lag);
    tick();
    plane_read = 1'b0;
    latency = 1;
    while (!plane_rdata_valid) begin
      tick();
      latency++;
      if (latency > 200) break;
    end
    value = plane_rdata;
    checks++;
    if (latency > 24) fail($sformatf("host read latency %0d", latency));
  endtask

  task automatic check_plane(input string label);
    logic [15:0] value;
    int latency;
    int worst;
    worst = 0;
    for (int p = 0; p < 28; p++) begin
      for (int l = 0; l < 256; l++) begin
        host_read(p, l, value, latency);
        if (latency > worst) worst = latency;
        if (value !== expected_plane[p*256 + l])
          fail($sformatf("%s host read pair %0d lag %0d got %0d want %0d", label, p, l,
                         $signed(value), $signed(expected_plane[p*256 + l])));
      end
    end
    for (int p = 28; p < 32; p++) begin
      host_read(p, 77, value, latency);
      if (value !== expected_plane[27*256 + 77]) fail("pair above 27 not read as pair 27");
    end
    // whole macros, the unused words of PL3 included
    for (int m = 0; m < 4; m++) begin
      for (int w = 0; w < 512; w++) begin
        logic [63:0] word;
        logic [63:0] want;
        int p;
        case (m)
          0: word = g_pl[0].u_mem.mem[w];
          1: word = g_pl[1].u_mem.mem[w];
          2: word = g_pl[2].u_mem.mem[w];
          default: word = g_pl[3].u_mem.mem[w];
        endcase
        p = m*8 + w/64;
        for (int f = 0; f < 4; f++) begin
          want[f*16 +: 16] = (p < 28) ? expected_plane[p*256 + (w % 64)*4 + f] : 16'd0;
        end
        checks++;
        if (word !== want) fail($sformatf("%s macro %0d word %0d got %h want %h", label, m, w, word, want));
      end
    end
    $display("%s: plane checked, worst host read latency %0d cycles", label, worst);
  endtask

  task automatic check_peaks(input string label, input logic [7:0] lags [28], input logic [15:0] heights [28]);
    for (int p = 0; p < 28; p++) begin
      checks++;
      if (peak_lag[p*8 +: 8] !== lags[p] || peak_height[p*16 +: 16] !== heights[p])
        fail($sformatf("%s peak pair %0d got %0d/%0d want %0d/%0d", label, p, peak_lag[p*8 +: 8],
                       $signed(peak_height[p*16 +: 16]), lags[p], $signed(heights[p])));
    end
  endtask

  // search_done held, since a background host read can span its pulse
  logic done_seen = 1'b0;
  int done_cycle = 0;
  always @(posedge clk) begin
    if (search_done && !done_seen) begin
      done_seen = 1'b1;
      done_cycle = cycle;
    end
  end

  // background host reads during a search, value before or after the fold
  logic background = 1'b0;
  int background_reads = 0;
  int background_worst = 0;

  task automatic search(input string label, input logic half, input logic [2:0] shift, output int duration);
    int start;
    int p;
    int l;
    logic [15:0] value;
    int latency;
    hop_half = half;
    smooth = shift;
    fold_expect_pair = 0;
    fold_expect_lag = 0;
    folds_seen = 0;
    groups_seen = 0;
    reads_seen = 0;
    read_half = half;
    monitor_groups = 1;
    monitor_reads = 1;
    decision_valid = 1'b1;
    vad_fire = 1'b1;
    start = cycle;
    search_start = cycle;
    done_seen = 1'b0;
    tick();
    decision_valid = 1'b0;
    vad_fire = 1'b0;
    while (!done_seen) begin
      if (background && ($urandom % 97) == 0) begin
        p = $urandom % 28;
        l = $urandom % 256;
        host_read(p, l, value, latency);
        background_reads++;
        if (latency > background_worst) background_worst = latency;
        if (value !== expected_plane[p*256 + l] && value !== previous_plane[p*256 + l])
          fail($sformatf("%s background read pair %0d lag %0d got %0d", label, p, l, $signed(value)));
      end else begin
        tick();
      end
      if (cycle - start > 700000) begin
        fail("search does not end");
        break;
      end
    end
    duration = done_cycle - start;
    if (folds_seen != 28*256) fail($sformatf("%s folds %0d", label, folds_seen));
    if (groups_seen != 28*((256 + LANES - 1)/LANES)) fail($sformatf("%s groups %0d", label, groups_seen));
    checks++;
    if (previous_pulse - search_start != completion(GROUPS - 1))
      fail($sformatf("%s search length %0d cycles to the last group, want %0d", label, previous_pulse - search_start,
                     completion(GROUPS - 1)));
    $display("%s: search_done %0d cycles after the decision, last group at %0d, %0d groups, %0d folds", label,
             duration, previous_pulse - search_start, groups_seen, folds_seen);
    tick(3);
    checks++;
    if (reads_seen != ROUNDS) fail($sformatf("%s read rate, %0d row reads, want %0d", label, reads_seen, ROUNDS));
    if (u_corr_engine.u_lane_clock_gate.enable) fail("lane clock still enabled after the search");
  endtask

  task automatic write_hop(input logic half, input logic [127:0] rows [256]);
    logic [127:0] row;
    hop_half = half;
    for (int k = 1; k <= 256; k++) begin
      row = rows[k-1];
      for (int n = 0; n < 8; n++) begin
        int m;
        m = half == 0 ? n : 7 - n;
        polar_valid = 1'b1;
        polar_index = 9'(k);
        polar_mic = 3'(m);
        polar_phase = row[m*16 +: 12];
        polar_class = row[m*16 + 12 +: 4];
        tick();
        if (($urandom % 5) == 0) begin
          polar_valid = 1'b0;
          tick();
        end
      end
    end
    polar_valid = 1'b0;
    for (int r = 0; r < 256; r++) begin
      checks++;
      if ({g_ph[1].u_mem.mem[256*half + r], g_ph[0].u_mem.mem[256*half + r]} !== rows[r])
        fail($sformatf("phase row %0d wrong", 256*half + r));
    end
  endtask

  initial begin
    int duration;
    $readmemh("vectors/rows_a.hex", rows_a);
    $readmemh("vectors/rows_b.hex", rows_b);
    $readmemh("vectors/rows_c.hex", rows_c);
    $readmemh("vectors/corr_a.hex", corr_a);
    $readmemh("vectors/corr_b.hex", corr_b);
    $readmemh("vectors/corr_c.hex", corr_c);
    $readmemh("vectors/plane_1.hex", plane_1);
    $readmemh("vectors/plane_2.hex", plane_2);
    $readmemh("vectors/plane_4.hex", plane_4);
    $readmemh("vectors/plane_5.hex", plane_5);
    $readmemh("vectors/peak_lag_1.hex", peak_lag_1);
    $readmemh("vectors/peak_lag_2.hex", peak_lag_2);
    $readmemh("vectors/peak_lag_4.hex", peak_lag_4);
    $readmemh("vectors/peak_lag_5.hex", peak_lag_5);
    $readmemh("vectors/peak_height_1.hex", peak_height_1);
    $readmemh("vectors/peak_height_2.hex", peak_height_2);
    $readmemh("vectors/peak_height_4.hex", peak_height_4);
    $readmemh("vectors/peak_height_5.hex", peak_height_5);

    for (int w = 0; w < 512; w++) begin
      g_pl[0].u_mem.mem[w] = {$urandom, $urandom};
      g_pl[1].u_mem.mem[w] = {$urandom, $urandom};
      g_pl[2].u_mem.mem[w] = {$urandom, $urandom};
      g_pl[3].u_mem.mem[w] = {$urandom, $urandom};
    end

    for (int group = 1; group <= SLOTS; group++) begin
      checks++;
      if (completion(group) - completion(group - 1)
          != (group < SLOTS ? STRIDE * SLOTS + 1 : 256 * SLOTS - (SLOTS - 1) * (STRIDE * SLOTS + 1)))
        fail($sformatf("schedule reference, spacing before group %0d", group));
    end

    tick(3);
    rst_n = 1'b1;
    tick(3);
    run_init();
    for (int i = 0; i < 28*256; i++) expected_plane[i] = 16'd0;
    check_plane("after init");

    // staged rows written and read back
    for (int r = 0; r < 512; r++) begin
      stage_write = 1'b1;
      stage_row = 9'(r);
      stage_data = {$urandom, $urandom, $urandom, 23'(r), 9'(r)};
      tick();
    end
    stage_write = 1'b0;
    for (int r = 0; r < 512; r += 37) begin
      stage_read = 1'b1;
      stage_read_row = 9'(r);
      tick();
      stage_read = 1'b0;
      tick();
      checks++;
      if (stage_rdata[31:0] !== {23'(r), 9'(r)}) fail($sformatf("staged row %0d read %h", r, stage_rdata));
    end

    // both hops through the polar port, field by field
    write_hop(1'b0, rows_a);
    write_hop(1'b1, rows_b);

    capture_run = 1'b1;
    tick(5);

    // no search without the detector
    decision_valid = 1'b1;
    tick();
    decision_valid = 1'b0;
    quiet = 1'b1;
    tick(50);
    quiet = 1'b0;

    // step 1, shift 0 onto a cleared plane
    expected_corr = corr_a;
    previous_plane = expected_plane;
    expected_plane = plane_1;
    background = 1'b1;
    search("step 1", 1'b0, 3'd0, duration);
    check_peaks("step 1", peak_lag_1, peak_height_1);
    check_plane("step 1");

    // step 2, shift 3 onto step 1
    expected_corr = corr_b;
    previous_plane = expected_plane;
    expected_plane = plane_2;
    search("step 2", 1'b1, 3'd3, duration);
    check_peaks("step 2", peak_lag_2, peak_height_2);
    check_plane("step 2");
    $display("background host reads %0d, worst latency %0d cycles", background_reads, background_worst);

    // step 3, a search stopped by memory test, then the init sequence
    background = 1'b0;
    monitor_groups = 0;
    monitor_reads = 0;
    hop_half = 1'b0;
    smooth = 3'd5;
    decision_valid = 1'b1;
    vad_fire = 1'b1;
    tick();
    decision_valid = 1'b0;
    vad_fire = 1'b0;
    tick(100000 + ($urandom % 300));
    bist_active = 1'b1;
    capture_run = 1'b0;
    tick(2);
    quiet = 1'b1;
    tick(100);
    bist_active = 1'b0;
    begin
      logic [15:0] value;
      int latency;
      init_busy = 1'b1;
      init_addr = '0;
      host_read(3, 9, value, latency);
      checks++;
      if (value !== 16'd0) fail("host read during init not zero");
      init_busy = 1'b0;
    end
    run_init();
    capture_run = 1'b1;
    tick(1000);
    quiet = 1'b0;
    if (u_corr_engine.u_lane_clock_gate.enable) fail("lane clock enabled after a stop");
    check_peaks("after the stop", peak_lag_2, peak_height_2);
    for (int i = 0; i < 28*256; i++) expected_plane[i] = 16'd0;
    check_plane("after the stop");

    // step 4, shift 7 onto a cleared plane, many tied peaks
    monitor_groups = 1;
    expected_corr = corr_b;
    previous_plane = expected_plane;
    expected_plane = plane_4;
    background = 1'b1;
    search("step 4", 1'b1, 3'd7, duration);
    check_peaks("step 4", peak_lag_4, peak_height_4);
    check_plane("step 4");

    // step 5, shift 0, pairs 0 and 27 with equal maxima on two far lags
    background = 1'b0;
    write_hop(1'b0, rows_c);
    expected_corr = corr_c;
    previous_plane = expected_plane;
    expected_plane = plane_5;
    background = 1'b1;
    search("step 5", 1'b0, 3'd0, duration);
    check_peaks("step 5", peak_lag_5, peak_height_5);
    check_plane("step 5");

    $display("SLOTS %0d LANES %0d: %0d checks, %0d errors", SLOTS, LANES, checks, errors);
    $finish;
  end
endmodule
