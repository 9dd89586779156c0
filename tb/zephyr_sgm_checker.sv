`timescale 1ns/1ps

module zephyr_sgm_checker #(
  parameter int LANES = 8
) (
  output logic clk,
  output logic axi_clk,
  output logic rst_n,
  output logic axi_rst_n,
  output logic [LANES-1:0] lane_valid,
  output logic [LANES-1:0] lane_sof,
  output logic [64*LANES-1:0] lane_data,
  input  logic client_valid,
  input  logic [2:0] client_id,
  input  logic [511:0] client_data,
  output logic s_axi_awvalid,
  input  logic s_axi_awready,
  output logic [11:0] s_axi_awaddr,
  output logic s_axi_wvalid,
  input  logic s_axi_wready,
  output logic [31:0] s_axi_wdata,
  output logic [3:0] s_axi_wstrb,
  input  logic s_axi_bvalid,
  output logic s_axi_bready,
  input  logic [1:0] s_axi_bresp,
  output logic s_axi_arvalid,
  input  logic s_axi_arready,
  output logic [11:0] s_axi_araddr,
  input  logic s_axi_rvalid,
  output logic s_axi_rready,
  input  logic [31:0] s_axi_rdata,
  input  logic [1:0] s_axi_rresp,
  input  logic irq,
  output logic scan_en,
  output logic [15:0] scan_in,
  input  logic [15:0] scan_out
);

  localparam int GROUPS = 8;
  localparam int CASE_DEPTH = 65536;
  localparam int STREAM_BASE = 'h8000;
  localparam int MAX_ERRORS = 20;
  localparam int AXI_TIMEOUT = 200;
  localparam int PROGRAM_SLACK = 12;
  localparam int LATENCY_LIMIT = 17;
  localparam int CORE_RESET_DELAY = 3;   // reset edge to the edge at which the core registers clear
  localparam int PORT_REQUESTS = 8192;
  localparam int IRQ_OFFSETS = 32;       // event offsets swept against one IRQ_STATUS read
  localparam int IRQ_READ_DELAY = 12;    // axi_clk cycles from the first event slot to the read
  localparam int LATENCY_MIN_ROWS = 64;
  localparam logic [31:0] PAYLOAD_SCRAMBLE = 32'hFFF8_0000;   // hash bits folded into the word's top

  // PROGRAM OPERATIONS
  localparam logic [7:0] OP_PATTERN = 8'h01;
  localparam logic [7:0] OP_START = 8'h02;
  localparam logic [7:0] OP_STOP = 8'h03;
  localparam logic [7:0] OP_HEADER = 8'h04;
  localparam logic [7:0] OP_RESIZE = 8'h05;
  localparam logic [7:0] OP_CORRUPT = 8'h06;
  localparam logic [7:0] OP_SOF_IN_PAYLOAD = 8'h07;
  localparam logic [7:0] OP_STORM = 8'h08;
  localparam logic [7:0] OP_WRITE = 8'h10;
  localparam logic [7:0] OP_READ = 8'h11;
  localparam logic [7:0] OP_CHECK_IRQ = 8'h13;
  localparam logic [7:0] OP_CORE_RESET = 8'h20;
  localparam logic [7:0] OP_PROCEDURE = 8'h21;
  localparam logic [7:0] OP_MEASURE_START = 8'h31;
  localparam logic [7:0] OP_MEASURE_END = 8'h32;
  localparam logic [7:0] OP_LATENCY = 8'h33;
  localparam logic [7:0] OP_MIX_START = 8'h34;
  localparam logic [7:0] OP_MIX_END = 8'h35;
  localparam logic [7:0] OP_FINISH = 8'h3F;

  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_CONFIG = 12'h004;
  localparam logic [11:0] REG_CONTROL = 12'h008;
  localparam logic [11:0] REG_IRQ_STATUS = 12'h010;
  localparam logic [11:0] REG_IRQ_ENABLE = 12'h014;
  localparam logic [11:0] REG_LANE_COUNTERS = 12'h100;
  localparam logic [11:0] REG_ROWS = 12'h200;

  // CLOCKS
  // axi_clk rises with every other clk rising edge, both in one time step.
  real period_ns = 0.909;
  real high_ns;
  real low_ns;

  initial begin
    clk = 1'b0;
    axi_clk = 1'b0;
    rst_n = 1'b0;
    axi_rst_n = 1'b0;
    lane_valid = '0;
    lane_sof = '0;
    lane_data = '0;
    s_axi_awvalid = 1'b0;
    s_axi_awaddr = '0;
    s_axi_wvalid = 1'b0;
    s_axi_wdata = '0;
    s_axi_wstrb = '0;
    s_axi_bready = 1'b1;
    s_axi_arvalid = 1'b0;
    s_axi_araddr = '0;
    s_axi_rready = 1'b1;
    scan_en = 1'b0;
    scan_in = '0;
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 0.909;
    end
    high_ns = $floor(period_ns * 1000.0 / 2.0) / 1000.0;
    low_ns = period_ns - high_ns;
    forever begin
      #(low_ns);
      clk = 1'b1;
      axi_clk = ~axi_clk;
      #(high_ns);
      clk = 1'b0;
    end
  end

  int unsigned edge_count = 0;           // rising clk edges so far
  always @(posedge clk) edge_count <= edge_count + 1;

  // BENCH STATE
  string test_name = "groups";
  logic [127:0] case_memory [CASE_DEPTH];
  int error_count = 0;
  int unsigned base_edge = 0;
  bit program_running = 1'b0;
  bit finished = 1'b0;

  function automatic int program_cycle_next();
    return int'(edge_count + 1 - base_edge);
  endfunction

  function automatic int program_cycle_seen();
    return int'(edge_count - base_edge);
  endfunction

  task automatic fail(input string message);
    if (finished) begin
      return;
    end
    error_count++;
    $display("FAIL %s cycle %0d (%0t): %s", test_name, program_cycle_seen(), $time, message);
    if (error_count >= MAX_ERRORS) begin
      finished = 1'b1;
      $display("BENCH FAIL (%0d errors, stopped)", error_count);
      $finish;
    end
  endtask

  // WORD FORMATS
  function automatic logic [7:0] crc8(input logic [55:0] value);
    logic [7:0] crc;
    logic feedback;
    crc = '0;
    for (int bit_index = 55; bit_index >= 0; bit_index--) begin
      feedback = crc[7] ^ value[bit_index];
      crc = {crc[6:0], 1'b0};
      if (feedback) begin
        crc = crc ^ 8'h07;
      end
    end
    return crc;
  endfunction

  function automatic logic [63:0] overhead_word(input logic [2:0] group, input logic [2:0] member,
                                                input logic [7:0] mfc, input logic request,
                                                input logic [7:0] target, input logic [2:0] new_group,
                                                input logic [2:0] new_member);
    logic [55:0] upper;
    upper = {group, member, mfc, request, target, new_group, new_member, 27'd0};
    return {upper, crc8(upper)};
  endfunction

  function automatic logic [63:0] payload_word(input int lane, input int mfc, input int index);
    logic [31:0] key;
    logic [31:0] mixed;
    key = (32'(lane) << 16) | ((32'(mfc) & 32'hFF) << 8) | (32'(index) & 32'hFF);
    mixed = key * 32'h9E37_79B1;
    mixed = mixed ^ (mixed >> 13);
    mixed = mixed * 32'h85EB_CA6B;
    mixed = mixed ^ (mixed >> 16);
    return {(32'h5A00_0000 | key) ^ (mixed & PAYLOAD_SCRAMBLE), mixed};
  endfunction

  function automatic bit in_window(input logic [7:0] value, input logic [7:0] first, input logic [7:0] last);
    return 8'(value - first) <= 8'(last - first);
  endfunction

  // LANE DRIVERS
  bit lane_active [LANES];
  logic [3:0] lane_pattern [LANES];
  int lane_position [LANES];
  logic [7:0] lane_mfc [LANES];
  logic [2:0] lane_group [LANES];
  logic [2:0] lane_member [LANES];
  bit pending_valid [LANES];
  logic [7:0] pending_mfc [LANES];
  logic [2:0] pending_group [LANES];
  logic [2:0] pending_member [LANES];
  bit resize_valid [LANES];
  logic [31:0] resize_arg [LANES];
  bit corrupt_valid [LANES];
  logic [23:0] corrupt_arg [LANES];
  bit sof_next [LANES];
  bit storm [LANES];
  int storm_count [LANES];
  int inject_cycle [LANES];              // program cycle of one bad-CRC overhead word, else -1
  int word_time [LANES][4][256];         // program cycle of each payload word, by MFC modulo 4
  int overhead_time [LANES][4];

  task automatic lane_operation(input logic [127:0] op);
    int lane;
    logic [63:0] arg;
    lane = int'(op[87:80]);
    arg = op[63:0];
    if (lane >= LANES) begin
      fail($sformatf("program names lane %0d", lane));
      return;
    end
    case (op[95:88])
      OP_PATTERN: lane_pattern[lane] = arg[3:0];
      OP_START: begin
        lane_active[lane] = 1'b1;
        lane_position[lane] = 0;
        lane_mfc[lane] = arg[7:0];
      end
      OP_STOP: lane_active[lane] = 1'b0;
      OP_HEADER: begin
        if (arg[16]) begin
          lane_group[lane] = arg[10:8];
          lane_member[lane] = arg[14:12];
          pending_valid[lane] = 1'b0;
        end else begin
          pending_valid[lane] = 1'b1;
          pending_mfc[lane] = arg[7:0];
          pending_group[lane] = arg[10:8];
          pending_member[lane] = arg[14:12];
        end
      end
      OP_RESIZE: begin
        resize_valid[lane] = 1'b1;
        resize_arg[lane] = arg[31:0];
      end
      OP_CORRUPT: begin
        corrupt_valid[lane] = 1'b1;
        corrupt_arg[lane] = arg[23:0];
      end
      OP_SOF_IN_PAYLOAD: sof_next[lane] = 1'b1;
      OP_STORM: storm[lane] = arg[0];
      default: fail($sformatf("unknown lane operation %h", op[95:88]));
    endcase
  endtask

  task automatic drive_lanes(input int cycle);
    logic [63:0] data;
    logic [2:0] group;
    logic [2:0] member;
    logic [7:0] field_mfc;
    logic [7:0] flags;
    logic request;
    for (int lane = 0; lane < LANES; lane++) begin
      if (cycle == inject_cycle[lane]) begin
        lane_valid[lane] = 1'b1;
        lane_sof[lane] = 1'b1;
        lane_data[64*lane +: 64] = overhead_word(3'(lane), 3'd0, 8'(cycle), 1'b0, 8'd0, 3'd0, 3'd0) ^ 64'd1;
        continue;
      end
      if (!(lane_active[lane] && lane_pattern[lane][cycle % 4])) begin
        lane_valid[lane] = 1'b0;
        lane_sof[lane] = 1'b1;
        lane_data[64*lane +: 64] = overhead_word(3'd7, 3'd7, 8'(cycle), 1'b0, 8'd0, 3'd0, 3'd0);
        continue;
      end
      lane_valid[lane] = 1'b1;
      if (storm[lane]) begin
        lane_sof[lane] = 1'b1;
        lane_data[64*lane +: 64] = overhead_word(3'(lane), 3'd0, 8'(cycle), 1'b0, 8'd0, 3'd0, 3'd0) ^ 64'd1;
        storm_count[lane]++;
        continue;
      end
      if (lane_position[lane] == 0) begin
        if (pending_valid[lane] && pending_mfc[lane] == lane_mfc[lane]) begin
          lane_group[lane] = pending_group[lane];
          lane_member[lane] = pending_member[lane];
          pending_valid[lane] = 1'b0;
        end
        group = lane_group[lane];
        member = lane_member[lane];
        field_mfc = lane_mfc[lane];
        request = resize_valid[lane] && in_window(lane_mfc[lane], resize_arg[lane][7:0], resize_arg[lane][15:8]);
        flags = '0;
        if (corrupt_valid[lane] && 8'(lane_mfc[lane] - corrupt_arg[lane][7:0]) < corrupt_arg[lane][15:8]) begin
          flags = corrupt_arg[lane][23:16];
        end
        if (flags[2]) begin
          field_mfc = field_mfc + 8'd1;
        end
        if (flags[3]) begin
          group = group ^ 3'd1;
        end
        if (flags[4]) begin
          member = member ^ 3'd1;
        end
        if (request) begin
          data = overhead_word(group, member, field_mfc, 1'b1, resize_arg[lane][23:16],
                               resize_arg[lane][26:24], resize_arg[lane][30:28]);
        end else begin
          data = overhead_word(group, member, field_mfc, 1'b0, 8'd0, 3'd0, 3'd0);
        end
        if (flags[0]) begin
          data = data ^ 64'd1;
        end
        lane_sof[lane] = !flags[1];
        lane_data[64*lane +: 64] = data;
        overhead_time[lane][lane_mfc[lane][1:0]] = cycle;
      end else begin
        lane_sof[lane] = sof_next[lane];
        sof_next[lane] = 1'b0;
        lane_data[64*lane +: 64] = payload_word(lane, int'(lane_mfc[lane]), lane_position[lane] - 1);
        word_time[lane][lane_mfc[lane][1:0]][lane_position[lane] - 1] = cycle;
      end
      lane_position[lane]++;
      if (lane_position[lane] == 256) begin
        lane_position[lane] = 0;
        lane_mfc[lane] = lane_mfc[lane] + 8'd1;
      end
    end
  endtask

  // EXPECTED CLIENT STREAMS
  // Each client's entries lie together in the stream area: runs of client
  // words of one frame, and a marker where a core reset ends the stream.
  int stream_begin [GROUPS];
  int stream_end [GROUPS];
  int stream_entry [GROUPS];
  int stream_offset [GROUPS];
  int rows_seen [GROUPS];
  int rows_total = 0;
  int measure_begin = -1;
  int measure_end = -1;
  int measure_rows = 0;
  int mix_begin = -1;
  int mix_rows = 0;
  logic [31:0] mix_sizes = '0;           // group sizes of the mix, four bits each, first client lowest
  int mix_minimum = 0;                   // rows per 1000 cycles, in hundredths
  int mix_timing = 0;                    // aligned, phases, skew, wide
  int mix_assignment = 0;
  bit latency_used = 1'b0;
  bit latency_enabled = 1'b0;
  logic [GROUPS-1:0] latency_clients = '0;   // clients measured, every client when zero
  int latency_from = 0;
  int latency_worst = 0;
  int latency_rows = 0;
  int latency_skipped = 0;
  int window_worst = 0;                  // the same, since the last OP_LATENCY
  int window_rows = 0;
  int window_skipped = 0;
  int last_row_cycle [GROUPS] = '{default: -1};
  int reset_skip_cycle = -1;
  int reset_quiet_until = -1;

  task automatic load_streams();
    int index;
    int client;
    for (int group = 0; group < GROUPS; group++) begin
      stream_begin[group] = 0;
      stream_end[group] = 0;
    end
    index = STREAM_BASE;
    while (index < CASE_DEPTH && case_memory[index][127:120] != 8'hFF && case_memory[index][127:120] != 8'h00) begin
      client = int'(case_memory[index][114:112]);
      if (stream_end[client] == 0) begin
        stream_begin[client] = index;
      end
      stream_end[client] = index + 1;
      index++;
    end
    for (int group = 0; group < GROUPS; group++) begin
      stream_entry[group] = stream_begin[group];
      stream_offset[group] = 0;
      rows_seen[group] = 0;
    end
  endtask

  function automatic bit next_word(input int client, output int lane, output int mfc, output int index,
                                   output logic [7:0] members_mask);
    logic [127:0] entry;
    int members;
    int word;
    if (stream_entry[client] >= stream_end[client]) begin
      return 1'b0;
    end
    entry = case_memory[stream_entry[client]];
    if (entry[127:120] != 8'h01) begin
      return 1'b0;
    end
    members = int'(entry[111:104]);
    members_mask = '0;
    for (int member = 0; member < members; member++) begin
      members_mask[entry[64 + 4 * member +: 3]] = 1'b1;
    end
    word = int'(entry[63:48]) + stream_offset[client];
    lane = int'(entry[64 + 4 * (word % members) +: 4]);
    mfc = int'(entry[103:96]);
    index = word / members;
    stream_offset[client]++;
    if (stream_offset[client] == int'(entry[47:32])) begin
      stream_entry[client]++;
      stream_offset[client] = 0;
    end
    return 1'b1;
  endfunction

  task automatic skip_to_reset_marker();
    for (int group = 0; group < GROUPS; group++) begin
      while (stream_entry[group] < stream_end[group] && case_memory[stream_entry[group]][127:120] == 8'h01) begin
        stream_entry[group]++;
      end
      if (stream_entry[group] < stream_end[group]) begin
        stream_entry[group]++;
      end
      stream_offset[group] = 0;
    end
  endtask

  function automatic string describe(input logic [63:0] word);
    logic [31:0] upper;
    upper = word[63:32] ^ (word[31:0] & PAYLOAD_SCRAMBLE);
    if (upper[31:24] == 8'h5A) begin
      return $sformatf("%h (lane %0d mfc %02h word %0d)", word, upper[23:16], upper[15:8], upper[7:0]);
    end
    return $sformatf("%h", word);
  endfunction

  task automatic check_row(input int cycle);
    int client;
    int lane;
    int mfc;
    int index;
    int latest;
    int deciding;                        // lane whose overhead is later than every word, else -1
    int latency;
    logic [63:0] expected;
    logic [63:0] got;
    logic [7:0] members_mask;
    bit mismatch;
    client = int'(client_id);
    rows_seen[client]++;
    last_row_cycle[client] = cycle;
    rows_total++;
    if (measure_begin >= 0 && cycle >= measure_begin && (measure_end < 0 || cycle < measure_end)) begin
      measure_rows++;
    end
    if (mix_begin >= 0 && cycle >= mix_begin) begin
      mix_rows++;
    end
    latest = -1;
    deciding = -1;
    mismatch = 1'b0;
    for (int slot = 0; slot < 8; slot++) begin
      got = client_data[64*slot +: 64];
      if (!next_word(client, lane, mfc, index, members_mask)) begin
        fail($sformatf("client %0d row %0d: no row expected, got word %0d %s", client, rows_seen[client],
                       slot, describe(got)));
        return;
      end
      expected = payload_word(lane, mfc, index);
      if (got !== expected && !mismatch) begin
        fail($sformatf("client %0d row %0d word %0d: expected %s, got %s", client, rows_seen[client], slot,
                       describe(expected), describe(got)));
        mismatch = 1'b1;
      end
      if (word_time[lane][mfc % 4][index] > latest) begin
        latest = word_time[lane][mfc % 4][index];
        deciding = -1;
      end

      // A frame's words wait for the overhead of every member of that frame
      for (int member_lane = 0; member_lane < LANES; member_lane++) begin
        if (members_mask[member_lane] && overhead_time[member_lane][mfc % 4] > latest) begin
          latest = overhead_time[member_lane][mfc % 4];
          deciding = member_lane;
        end
      end
    end
    if (mismatch) begin
      return;
    end
    // Edges from the one that samples the word to the one that samples the row
    latency = cycle + 1 - latest;
    if (latency_enabled && latency_clients != '0) begin
      if (!latency_clients[client] || latest < latency_from) begin
        return;
      end

      // The limit holds only with no other client on the bus since the latest word
      for (int other = 0; other < GROUPS; other++) begin
        if (other != client && last_row_cycle[other] >= latest) begin
          latency_skipped++;
          window_skipped++;
          return;
        end
      end
    end
    if (latency_enabled) begin
      latency_rows++;
      window_rows++;
      if (latency > latency_worst) begin
        latency_worst = latency;
      end
      if (latency > window_worst) begin
        window_worst = latency;
      end
      if (latency > LATENCY_LIMIT && deciding < 0) begin
        fail($sformatf("client %0d row %0d: %0d cycles from its latest word to the bus", client,
                       rows_seen[client], latency));
      end else if (latency > LATENCY_LIMIT) begin
        fail($sformatf("client %0d row %0d: %0d cycles from the overhead of lane %0d to the bus", client,
                       rows_seen[client], latency, deciding));
      end
    end
  endtask

  // Observation after each clk edge, on the falling edge
  task automatic monitor_client_bus();
    int cycle;
    cycle = program_cycle_seen();
    if (cycle == reset_skip_cycle) begin
      skip_to_reset_marker();
    end
    if (cycle >= reset_skip_cycle && cycle < reset_quiet_until && client_valid !== 1'b0) begin
      fail("client_valid is not low during the core reset");
    end
    if (client_valid === 1'b1) begin
      check_row(cycle);
    end else if (client_valid !== 1'b0) begin
      fail("client_valid is unknown");
    end
  endtask

  // AXI OPERATION QUEUE
  logic [127:0] axi_queue [$];
  bit axi_busy = 1'b0;
  int finish_cycle = -1;
  int rows_at_clear_request [GROUPS];
  int rows_at_clear_response [GROUPS];
  bit clear_seen = 1'b0;

  // Core reset requests from the register procedures, by clk edge number
  int unsigned procedure_reset_from = 0;
  int unsigned procedure_reset_to = 0;
  int program_reset_from = -1;
  int program_reset_to = -1;

  // MAIN LOOP
  int program_counter = 0;

  task automatic run_program_step();
    int cycle;
    logic [127:0] op;
    cycle = program_cycle_next();
    while (program_counter < STREAM_BASE && case_memory[program_counter][95:88] != 8'h00
           && int'(case_memory[program_counter][127:96]) == cycle) begin
      op = case_memory[program_counter];
      program_counter++;
      case (op[95:88])
        OP_WRITE, OP_READ, OP_CHECK_IRQ, OP_PROCEDURE: axi_queue.push_back(op);
        OP_CORE_RESET: begin
          program_reset_from = cycle;
          program_reset_to = cycle + int'(op[15:0]);
          reset_skip_cycle = cycle + CORE_RESET_DELAY;
          reset_quiet_until = cycle + int'(op[15:0]) + CORE_RESET_DELAY;
        end
        OP_MEASURE_START: measure_begin = cycle;
        OP_MEASURE_END: measure_end = cycle;
        OP_MIX_START: begin
          mix_begin = cycle;
          mix_rows = 0;
          mix_sizes = op[31:0];
          mix_minimum = int'(op[51:32]);
          mix_timing = int'(op[55:52]);
          mix_assignment = int'(op[59:56]);
        end
        OP_MIX_END: judge_mix(cycle);
        OP_LATENCY: begin
          close_latency_window(cycle);
          latency_enabled = !op[8];
          latency_used |= latency_enabled;
          latency_clients = op[GROUPS-1:0];
          latency_from = cycle;
        end
        OP_FINISH: finish_cycle = cycle;
        default: lane_operation(op);
      endcase
    end
    if (program_counter < STREAM_BASE && case_memory[program_counter][95:88] != 8'h00
        && int'(case_memory[program_counter][127:96]) < cycle) begin
      fail($sformatf("program out of order at entry %0d", program_counter));
      program_counter++;
    end
    drive_lanes(cycle);
  endtask

  // Each OP_LATENCY ends the window of the one before, and opens none with bit 8 set
  task automatic close_latency_window(input int cycle);
    if (!latency_enabled) begin
      return;
    end
    $display("latency window %0d to %0d, clients %b: %0d rows measured, %0d left out, worst %0d cycles",
             latency_from, cycle, latency_clients, window_rows, window_skipped, window_worst);
    if (window_rows < LATENCY_MIN_ROWS) begin
      fail($sformatf("latency measured on %0d rows from cycle %0d, fewer than %0d", window_rows, latency_from,
                     LATENCY_MIN_ROWS));
    end
    window_worst = 0;
    window_rows = 0;
    window_skipped = 0;
  endtask

  // Rate of the clients of one mix together, against its minimum
  task automatic judge_mix(input int cycle);
    string label;
    string timings [4] = '{"aligned", "phases", "skew", "wide"};
    real rate;
    label = "";
    for (int client = 0; client < GROUPS && mix_sizes[4*client +: 4] != 0; client++) begin
      label = client == 0 ? $sformatf("%0d", mix_sizes[3:0]) : $sformatf("%s+%0d", label, mix_sizes[4*client +: 4]);
    end
    label = $sformatf("%s %s %0d", label, timings[mix_timing % 4], mix_assignment);
    rate = real'(mix_rows) * 1000.0 / real'(cycle - mix_begin);
    $display("MIX %s rows_per_kcycle %0.2f over %0d cycles", label, rate, cycle - mix_begin);
    if (rate * 100.0 < real'(mix_minimum)) begin
      fail($sformatf("mix %s: %0.2f rows per 1000 cycles, below %0.2f", label, rate, real'(mix_minimum) / 100.0));
    end
    mix_begin = -1;
  endtask

  function automatic bit core_reset_next();
    int cycle;
    cycle = program_cycle_next();
    if (program_running && cycle >= program_reset_from && cycle < program_reset_to) begin
      return 1'b1;
    end
    return (edge_count + 1 >= procedure_reset_from) && (edge_count + 1 < procedure_reset_to);
  endfunction

  initial begin : main
    string file_name;
    string case_folder;
    logic [31:0] config_value;
    logic [1:0] config_response;
    int config_rows;
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "groups";
    end
    if (!$value$plusargs("cases=%s", case_folder)) begin
      case_folder = "tests/cases";
    end
    file_name = $sformatf("%s/%s_l%0d.hex", case_folder, test_name, LANES);
    for (int index = 0; index < CASE_DEPTH; index++) begin
      case_memory[index] = '0;
    end
    $readmemh(file_name, case_memory);
    if (case_memory[0][95:88] == 8'h00) begin
      $display("FAIL %s: no program in %s", test_name, file_name);
      $display("BENCH FAIL");
      $finish;
    end
    load_streams();
    for (int lane = 0; lane < LANES; lane++) begin
      lane_active[lane] = 1'b0;
      lane_pattern[lane] = '0;
      lane_position[lane] = 0;
      lane_mfc[lane] = '0;
      lane_group[lane] = 3'd7;
      lane_member[lane] = 3'd7;
      pending_valid[lane] = 1'b0;
      resize_valid[lane] = 1'b0;
      corrupt_valid[lane] = 1'b0;
      sof_next[lane] = 1'b0;
      storm[lane] = 1'b0;
      storm_count[lane] = 0;
      inject_cycle[lane] = -1;
      for (int frame = 0; frame < 4; frame++) begin
        overhead_time[lane][frame] = 0;
        for (int word = 0; word < 256; word++) begin
          word_time[lane][frame][word] = 0;
        end
      end
    end

    // Both resets for eight AXI cycles, released before an AXI edge
    repeat (16) @(negedge clk);
    while (axi_clk) @(negedge clk);
    rst_n = 1'b1;
    axi_rst_n = 1'b1;

    // The design must have the bench's lane count
    repeat (4) axi_phase();
    axi_read(REG_CONFIG, config_value, config_response, config_rows, config_rows, 0);
    if (config_value !== 32'(LANES)) begin
      $display("FAIL %s: the design has %0d lanes (CONFIG %h), the bench %0d", test_name, config_value[3:0],
               config_value, LANES);
      $display("BENCH FAIL");
      $finish;
    end
    @(negedge clk);
    base_edge = edge_count + 1;
    program_running = 1'b1;

    forever begin
      run_program_step();
      rst_n = !core_reset_next();
      @(negedge clk);
      monitor_client_bus();
      if (finish_cycle >= 0 && program_cycle_seen() >= finish_cycle) begin
        finish_run();
      end
      if (program_cycle_seen() > 4000000) begin
        fail("program has no end");
        finish_run();
      end
    end
  end

  task automatic finish_run();
    int waited;
    int lane;
    int mfc;
    int index;
    int missing;
    logic [7:0] members_mask;
    waited = 0;
    while ((axi_queue.size() != 0 || axi_busy) && waited < 4000) begin
      @(negedge clk);
      monitor_client_bus();
      waited++;
    end
    if (axi_queue.size() != 0 || axi_busy) begin
      fail("register accesses still pending at the end");
    end
    repeat (40) begin
      @(negedge clk);
      monitor_client_bus();
    end
    for (int group = 0; group < GROUPS; group++) begin
      missing = 0;
      while (next_word(group, lane, mfc, index, members_mask)) begin
        missing++;
      end
      if (missing != 0) begin
        fail($sformatf("client %0d: %0d expected rows never came (%0d rows seen)", group, missing / 8,
                       rows_seen[group]));
      end
    end
    if (latency_used) begin
      close_latency_window(program_cycle_seen());
      $display("FIGURE latency_cycles %0d", latency_worst);
      $display("latency: %0d rows measured, %0d left out behind another client", latency_rows, latency_skipped);
    end
    if (measure_begin >= 0 && measure_end > measure_begin) begin
      $display("FIGURE rows_per_kcycle %0.2f", real'(measure_rows) * 1000.0 / real'(measure_end - measure_begin));
      $display("FIGURE lanes %0d", LANES);
    end
    $display("%s: %0d rows checked, %0d cycles", test_name, rows_total, program_cycle_seen());
    finished = 1'b1;
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL (%0d errors)", error_count);
    end
    $finish;
    forever @(negedge clk);
  endtask

  // AXI4-LITE MASTER
  // Requests change after the clk falling edge that precedes an axi_clk rising
  // edge; outputs seen there are the ones that edge samples.
  int unsigned aw_edge;                  // clk edge of each handshake of the last access
  int unsigned ar_edge;
  int unsigned b_edge;
  int unsigned r_edge;
  logic r_irq;                           // irq in the axi_clk cycle in which RVALID of the last read rose

  task automatic axi_phase();
    @(negedge clk);
    while (axi_clk) @(negedge clk);
  endtask

  // Idle request channels carry random address, data and strobes, so the port
  // must capture them at the handshake. The change waits 1 ps past the falling
  // edge, until every process has set its VALID for that edge.
  always @(negedge clk) begin
    #0.001;
    if (!s_axi_awvalid) begin
      s_axi_awaddr = 12'($urandom);
    end
    if (!s_axi_wvalid) begin
      s_axi_wdata = $urandom;
      s_axi_wstrb = 4'($urandom);
    end
    if (!s_axi_arvalid) begin
      s_axi_araddr = 12'($urandom);
    end
  end

  task automatic axi_timeout(input int waited, input string what);
    if (waited > AXI_TIMEOUT) begin
      fail($sformatf("no %s within %0d AXI cycles", what, AXI_TIMEOUT));
    end
  endtask

  // Write and optional read presented together; edges are clk edge numbers
  task automatic axi_access(input bit do_write, input logic [11:0] write_address, input logic [31:0] data,
                            input logic [3:0] strobe, input bit do_read, input logic [11:0] read_address,
                            output logic [1:0] write_response, output logic [1:0] read_response,
                            output logic [31:0] read_data);
    bit aw_done;
    bit w_done;
    bit ar_done;
    bit b_done;
    bit r_done;
    int waited;
    aw_done = !do_write;
    w_done = !do_write;
    ar_done = !do_read;
    b_done = !do_write;
    r_done = !do_read;
    write_response = 2'b11;
    read_response = 2'b11;
    read_data = '0;
    aw_edge = 0;
    ar_edge = 0;
    b_edge = 0;
    r_edge = 0;
    s_axi_awvalid = do_write;
    s_axi_awaddr = write_address;
    s_axi_wvalid = do_write;
    s_axi_wdata = data;
    s_axi_wstrb = strobe;
    s_axi_arvalid = do_read;
    s_axi_araddr = read_address;
    waited = 0;
    while (!(aw_done && w_done && ar_done && b_done && r_done)) begin
      if (s_axi_awvalid && s_axi_awready === 1'b1) begin
        aw_done = 1'b1;
        aw_edge = edge_count + 1;
      end
      if (s_axi_wvalid && s_axi_wready === 1'b1) begin
        w_done = 1'b1;
      end
      if (s_axi_arvalid && s_axi_arready === 1'b1) begin
        ar_done = 1'b1;
        ar_edge = edge_count + 1;
        if (!do_write) begin
          end
      end
      if (s_axi_bvalid === 1'b1 && s_axi_bready) begin
        if (b_done) begin
          fail("write response without a write");
        end
        b_done = 1'b1;
        write_response = s_axi_bresp;
        b_edge = edge_count + 1;
      end
      if (s_axi_rvalid === 1'b1 && s_axi_rready) begin
        if (r_done) begin
          fail("read response without a read");
        end
        if (do_write && !b_done) begin
          fail("read answered before the write presented with it");
        end
        r_done = 1'b1;
        read_response = s_axi_rresp;
        read_data = s_axi_rdata;
        r_edge = edge_count + 1;
        r_irq = irq;
      end
      if (aw_done && w_done && ar_done && b_done && r_done) begin
        break;
      end
      axi_phase();
      if (aw_done) s_axi_awvalid = 1'b0;
      if (w_done) s_axi_wvalid = 1'b0;
      if (ar_done) s_axi_arvalid = 1'b0;
      waited++;
      if (waited > AXI_TIMEOUT) begin
        axi_timeout(waited, $sformatf("response to the access of %h/%h", write_address, read_address));
        break;
      end
    end
    axi_phase();
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    s_axi_arvalid = 1'b0;
  endtask

  task automatic axi_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
                           output logic [1:0] response);
    logic [1:0] unused_response;
    logic [31:0] unused_data;
    if (address == REG_CONTROL && data[8]) begin
      for (int group = 0; group < GROUPS; group++) begin
        rows_at_clear_request[group] = rows_seen[group];
      end
    end
    axi_access(1'b1, address, data, strobe, 1'b0, '0, response, unused_response, unused_data);
    if (address == REG_CONTROL && data[8]) begin
      clear_seen = 1'b1;
      for (int group = 0; group < GROUPS; group++) begin
        rows_at_clear_response[group] = rows_seen[group];
      end
    end
  endtask

  task automatic axi_read(input logic [11:0] address, output logic [31:0] data, output logic [1:0] response,
                          output int rows_at_request, output int rows_at_response, input int client);
    logic [1:0] unused_response;
    rows_at_request = rows_seen[client];
    axi_access(1'b0, '0, '0, '0, 1'b1, address, unused_response, response, data);
    rows_at_response = rows_seen[client];
  endtask

  task automatic expect_read(input logic [11:0] address, input logic [31:0] expected, input logic [31:0] mask,
                             input logic [1:0] expected_response);
    logic [31:0] data;
    logic [1:0] response;
    int rows_before;
    int rows_after;
    axi_read(address, data, response, rows_before, rows_after, 0);
    if (response !== expected_response) begin
      fail($sformatf("read of %h: response %b, expected %b", address, response, expected_response));
    end else if ((data & mask) !== (expected & mask)) begin
      fail($sformatf("read of %h: %h, expected %h (mask %h)", address, data, expected, mask));
    end
  endtask

  // Chained reads keep ARVALID high from one request to the next, with the
  // next address right after each handshake
  task automatic read_chain(input logic [127:0] chain [$]);
    int issued;
    int answered;
    int waited;
    bit taken;
    logic [127:0] op;
    issued = 0;
    answered = 0;
    waited = 0;
    s_axi_arvalid = 1'b1;
    s_axi_araddr = chain[0][75:64];
    while (answered < chain.size() && waited <= AXI_TIMEOUT * chain.size()) begin
      taken = s_axi_arvalid && s_axi_arready === 1'b1;
      if (s_axi_rvalid === 1'b1 && s_axi_rready) begin
        if (answered >= issued) begin
          fail("read response without a read");
        end else begin
          op = chain[answered];
          if (s_axi_rresp !== op[79:78]) begin
            fail($sformatf("chained read of %h: response %b, expected %b", op[75:64], s_axi_rresp, op[79:78]));
          end else if ((s_axi_rdata & op[63:32]) !== (op[31:0] & op[63:32])) begin
            fail($sformatf("chained read of %h: %h, expected %h (mask %h)", op[75:64], s_axi_rdata, op[31:0],
                           op[63:32]));
          end
        end
        answered++;
      end
      axi_phase();
      waited++;
      if (taken) begin
        issued++;
        if (issued < chain.size()) begin
          s_axi_araddr = chain[issued][75:64];
        end else begin
          s_axi_arvalid = 1'b0;
        end
      end
    end
    s_axi_arvalid = 1'b0;
    if (answered < chain.size()) begin
      fail($sformatf("chained reads: %0d of %0d answered", answered, chain.size()));
    end
  endtask

  // Program register operations
  task automatic axi_operation(input logic [127:0] op);
    logic [11:0] address;
    logic [1:0] response;
    logic [1:0] read_response;
    logic [31:0] read_data;
    logic [127:0] read_op;
    logic [127:0] chain [$];
    int late;
    late = program_cycle_next() - int'(op[127:96]);
    if (late > PROGRAM_SLACK) begin
      fail($sformatf("register operation %h at cycle %0d started %0d cycles late", op[95:88], op[127:96], late));
    end
    address = op[75:64];
    case (op[95:88])
      OP_WRITE: begin
        if (op[76]) begin
          read_op = axi_queue.pop_front();
          axi_access(1'b1, address, op[31:0], op[35:32], 1'b1, read_op[75:64], response, read_response,
                     read_data);
          if (read_response !== read_op[79:78]) begin
            fail($sformatf("read of %h with a write: response %b, expected %b", read_op[75:64], read_response,
                           read_op[79:78]));
          end else if ((read_data & read_op[63:32]) !== (read_op[31:0] & read_op[63:32])) begin
            fail($sformatf("read of %h presented with a write: %h, expected %h", read_op[75:64], read_data,
                           read_op[31:0]));
          end
        end else begin
          axi_write(address, op[31:0], op[35:32], response);
        end
        if (response !== op[79:78]) begin
          fail($sformatf("write of %h to %h: response %b, expected %b", op[31:0], address, response, op[79:78]));
        end
      end
      OP_READ: begin
        if (op[77]) begin
          chain = {op};
          while (axi_queue.size() != 0 && axi_queue[0][95:88] == OP_READ && axi_queue[0][77]) begin
            chain.push_back(axi_queue.pop_front());
          end
          read_chain(chain);
        end else begin
          expect_read(address, op[31:0], op[63:32], op[79:78]);
        end
      end
      OP_CHECK_IRQ: begin
        axi_phase();
        if (irq !== op[0]) begin
          fail($sformatf("irq is %b, expected %b", irq, op[0]));
        end
      end
      OP_PROCEDURE: run_procedure(int'(op[7:0]), int'(op[31:8]));
      default: fail($sformatf("unknown register operation %h", op[95:88]));
    endcase
  endtask

  initial begin : axi_master
    logic [127:0] op;
    wait (program_running);
    forever begin
      axi_phase();
      if (axi_queue.size() == 0) begin
        continue;
      end
      axi_busy = 1'b1;
      op = axi_queue.pop_front();
      axi_operation(op);
      axi_busy = 1'b0;
    end
  end

  // CORE RESET AT THE AXI PORT
  // The core registers take their reset values CORE_RESET_DELAY edges after
  // every edge that samples rst_n low. No AW, W or AR handshake may fall on
  // such an edge, in any run.
  int unsigned reset_first [$];          // first edge of each core reset that samples rst_n low
  int unsigned reset_last [$];
  bit reset_open = 1'b0;
  logic [7:0] reset_history = '0;        // rst_n sampled low, newest edge in bit 0
  int unsigned axi_parity = 1;           // axi_clk rises at the clk edges of this parity

  function automatic bit axi_handshake();
    return (s_axi_awvalid && s_axi_awready === 1'b1) || (s_axi_wvalid && s_axi_wready === 1'b1)
           || (s_axi_arvalid && s_axi_arready === 1'b1);
  endfunction

  function automatic int unsigned axi_edge_after(input int unsigned edge_number, input int count);
    return edge_number + ((edge_number + 1) % 2 == axi_parity ? 1 : 2) + 2 * (count - 1);
  endfunction

  // Sampled 2 ps after the falling edge, once the bench has set its inputs
  // for the next rising edge
  always @(negedge clk) begin
    int unsigned next_edge;
    #0.002;
    next_edge = edge_count + 1;
    reset_history = {reset_history[6:0], rst_n !== 1'b1};
    if (reset_history[0] && !reset_open) begin
      reset_first.push_back(next_edge);
      reset_open = 1'b1;
    end else if (!reset_history[0] && reset_open) begin
      reset_last.push_back(next_edge - 1);
      reset_open = 1'b0;
    end
    if (!axi_clk) begin
      axi_parity = next_edge % 2;
      if (reset_history[CORE_RESET_DELAY] && axi_handshake()) begin
        fail($sformatf("AXI handshake (AW %b%b, W %b%b, AR %b%b) at edge %0d, while the core is in reset",
                       s_axi_awvalid, s_axi_awready, s_axi_wvalid, s_axi_wready, s_axi_arvalid,
                       s_axi_arready, next_edge));
      end
    end
  end

  // REGISTER PROCEDURES
  task automatic run_procedure(input int number, input int arg);
    case (number)
      1: core_reset_procedure();
      2: counter_storm_procedure(arg);
      3: rows_race_procedure(arg);
      4: rows_after_clear_procedure(arg);
      5: axi_reset_procedure(arg);
      6: reset_port_procedure(arg);
      7: irq_agreement_procedure(arg);
      default: fail($sformatf("unknown procedure %0d", number));
    endcase
  endtask

  // Requests one core reset, low for `length` edges from clk edge `first`
  task automatic pulse_core_reset(input int unsigned first, input int length);
    procedure_reset_from = first;
    procedure_reset_to = first + length;
  endtask

  // A write and a read outstanding when a short core reset comes, at both
  // axi_clk phases and several distances; then an access in the first AXI
  // cycle that READY allows.
  task automatic core_reset_procedure();
    logic [1:0] write_response;
    logic [1:0] read_response;
    logic [31:0] read_data;
    int unsigned reset_edge;
    int length;
    for (int trial = 0; trial < 14; trial++) begin
      length = trial < 12 ? 1 : 23 + trial;
      axi_write(REG_IRQ_ENABLE, 32'h0000_00A5, 4'hF, write_response);
      if (write_response !== 2'b00) begin
        fail($sformatf("reset trial %0d: set-up write answered %b", trial, write_response));
      end

      // The reset edge lands on an axi_clk edge for even trials, between them for odd ones
      axi_phase();
      reset_edge = edge_count + 1 + 2 * (trial / 2) + trial % 2 + 2;
      pulse_core_reset(reset_edge, length);
      axi_access(1'b1, REG_IRQ_ENABLE, 32'h0000_005A, 4'hF, 1'b1, REG_IRQ_ENABLE, write_response,
                 read_response, read_data);
      check_reset_response(trial, "write", write_response, 32'd0, aw_edge, b_edge, reset_edge, length);
      check_reset_response(trial, "read", read_response, read_data, ar_edge, r_edge, reset_edge, length);
      if (read_response === 2'b00 && r_edge < reset_edge && read_data !== 32'h5A) begin
        fail($sformatf("reset trial %0d: read before the reset returned %h", trial, read_data));
      end
      if (read_response === 2'b00 && ar_edge > reset_edge + length && ar_edge > reset_edge + 4
          && read_data !== 32'h0) begin
        fail($sformatf("reset trial %0d: read after the reset returned %h", trial, read_data));
      end

      // Present a read at once and keep it until READY takes it
      check_ready_after_reset(trial, reset_edge, length);
      repeat (4) axi_phase();
    end
    pulse_core_reset(0, 0);
  endtask

  task automatic check_reset_response(input int trial, input string what, input logic [1:0] response,
                                      input logic [31:0] data, input int unsigned accepted,
                                      input int unsigned answered, input int unsigned reset_edge,
                                      input int length);
    if (accepted == 0 || answered == 0) begin
      fail($sformatf("reset trial %0d: %s never accepted or never answered", trial, what));
      return;
    end
    if (response !== 2'b00 && response !== 2'b10) begin
      fail($sformatf("reset trial %0d: %s response %b", trial, what, response));
    end
    if (answered < reset_edge && response !== 2'b00) begin
      fail($sformatf("reset trial %0d: %s answered %b at edge %0d before the reset edge %0d", trial, what,
                     response, answered, reset_edge));
    end
    if (accepted <= reset_edge + 4 && answered > reset_edge + 4 && response !== 2'b10) begin
      fail($sformatf("reset trial %0d: %s accepted at edge %0d answered OKAY at %0d, after the port must see the reset at %0d",
                     trial, what, accepted, answered, reset_edge + 4));
    end
    if (accepted > reset_edge + 4 && accepted <= reset_edge + length) begin
      fail($sformatf("reset trial %0d: %s accepted at edge %0d while the core is in reset", trial, what, accepted));
    end
    if (accepted > reset_edge + 4 && accepted > reset_edge + length && response !== 2'b00) begin
      fail($sformatf("reset trial %0d: %s accepted after the reset answered %b", trial, what, response));
    end
    if (response === 2'b10 && data !== 32'd0) begin
      fail($sformatf("reset trial %0d: SLVERR read returned %h", trial, data));
    end
  endtask

  task automatic check_ready_after_reset(input int trial, input int unsigned reset_edge, input int length);
    logic [31:0] data;
    logic [1:0] response;
    int unsigned accepted_edge;
    int waited;
    int unsigned release_edge;
    release_edge = reset_edge + length;
    s_axi_arvalid = 1'b1;
    s_axi_araddr = REG_IRQ_ENABLE;
    accepted_edge = 0;
    waited = 0;
    while (accepted_edge == 0 && waited < AXI_TIMEOUT) begin
      if (s_axi_arready === 1'b1) begin
        accepted_edge = edge_count + 1;
        if (accepted_edge > reset_edge + 4 && accepted_edge <= release_edge) begin
          fail($sformatf("reset trial %0d: read accepted at edge %0d while the core is in reset (%0d to %0d)",
                         trial, accepted_edge, reset_edge, release_edge));
        end
        if (accepted_edge > release_edge + 8) begin
          fail($sformatf("reset trial %0d: READY returned at edge %0d, more than four AXI edges after %0d",
                         trial, accepted_edge, release_edge));
        end
      end
      axi_phase();
      waited++;
    end
    s_axi_arvalid = 1'b0;
    if (accepted_edge == 0) begin
      fail($sformatf("reset trial %0d: READY never returned", trial));
      return;
    end
    waited = 0;
    while (s_axi_rvalid !== 1'b1 && waited < AXI_TIMEOUT) begin
      axi_phase();
      waited++;
    end
    data = s_axi_rdata;
    response = s_axi_rresp;
    if (waited >= AXI_TIMEOUT) begin
      fail($sformatf("reset trial %0d: first read after the reset never answered", trial));
      return;
    end
    // A request taken before the port must see the reset may still get SLVERR
    if (accepted_edge > release_edge && accepted_edge > reset_edge + 4 && (response !== 2'b00 || data !== 32'd0)) begin
      fail($sformatf("reset trial %0d: first read after the reset gave %h response %b, expected the reset value",
                     trial, data, response));
    end
    axi_phase();
  endtask

  // IRQ_ENABLE written and read in turn for `cycles`, with the next request
  // presented right after each handshake, around the core resets of the
  // program. Responses and READY are judged against the resets afterwards.
  bit port_write [PORT_REQUESTS];
  logic [7:0] port_value [PORT_REQUESTS];
  int unsigned port_accepted [PORT_REQUESTS];
  int unsigned port_answered [PORT_REQUESTS];
  logic [1:0] port_response [PORT_REQUESTS];
  logic [31:0] port_data [PORT_REQUESTS];
  int unsigned ready_edge [$];
  bit ready_high [$];

  task automatic present_port_request(input int index);
    port_write[index] = index % 2 == 0;
    port_value[index] = 8'((index / 2) % 255 + 1);
    port_accepted[index] = 0;
    port_answered[index] = 0;
    port_response[index] = 2'b11;
    port_data[index] = '0;
    if (port_write[index]) begin
      s_axi_awvalid = 1'b1;
      s_axi_awaddr = REG_IRQ_ENABLE;
      s_axi_wvalid = 1'b1;
      s_axi_wdata = 32'(port_value[index]);
      s_axi_wstrb = 4'hF;
    end else begin
      s_axi_arvalid = 1'b1;
      s_axi_araddr = REG_IRQ_ENABLE;
    end
  endtask

  task automatic reset_port_procedure(input int cycles);
    int end_cycle;
    int requests;
    int current;
    int index;
    int waited;
    int open_writes [$];
    int open_reads [$];
    int unsigned next_edge;
    int unsigned first_edge;
    int unsigned last_edge;
    bit address_done;
    bit data_done;
    bit progress;
    end_cycle = program_cycle_next() + cycles;
    first_edge = edge_count + 1;
    ready_edge.delete();
    ready_high.delete();
    requests = 1;
    current = 0;
    address_done = 1'b0;
    data_done = 1'b0;
    present_port_request(0);
    waited = 0;

    // TRAFFIC
    while ((current >= 0 || open_writes.size() != 0 || open_reads.size() != 0) && waited < AXI_TIMEOUT) begin
      next_edge = edge_count + 1;
      progress = 1'b0;
      ready_edge.push_back(next_edge);
      ready_high.push_back(s_axi_awready !== 1'b0 || s_axi_wready !== 1'b0 || s_axi_arready !== 1'b0);
      if (current >= 0 && port_write[current]) begin
        if (s_axi_awvalid && s_axi_awready === 1'b1) begin
          address_done = 1'b1;
          progress = 1'b1;
        end
        if (s_axi_wvalid && s_axi_wready === 1'b1) begin
          data_done = 1'b1;
          progress = 1'b1;
        end
        if (progress && port_accepted[current] == 0) begin
          port_accepted[current] = next_edge;
          open_writes.push_back(current);
        end
      end else if (current >= 0 && s_axi_arvalid && s_axi_arready === 1'b1) begin
        address_done = 1'b1;
        data_done = 1'b1;
        progress = 1'b1;
        port_accepted[current] = next_edge;
        open_reads.push_back(current);
      end
      if (s_axi_bvalid === 1'b1) begin
        progress = 1'b1;
        if (open_writes.size() == 0) begin
          fail($sformatf("write response at edge %0d without an open write", next_edge));
        end else begin
          index = open_writes.pop_front();
          port_answered[index] = next_edge;
          port_response[index] = s_axi_bresp;
        end
      end
      if (s_axi_rvalid === 1'b1) begin
        progress = 1'b1;
        if (open_reads.size() == 0) begin
          fail($sformatf("read response at edge %0d without an open read", next_edge));
        end else begin
          index = open_reads.pop_front();
          port_answered[index] = next_edge;
          port_response[index] = s_axi_rresp;
          port_data[index] = s_axi_rdata;
        end
      end
      waited = progress ? 0 : waited + 1;

      axi_phase();
      if (address_done) begin
        s_axi_awvalid = 1'b0;
        s_axi_arvalid = 1'b0;
      end
      if (data_done) begin
        s_axi_wvalid = 1'b0;
      end
      if (current >= 0 && address_done && data_done) begin
        address_done = 1'b0;
        data_done = 1'b0;
        current = -1;
        if (program_cycle_next() < end_cycle && requests < PORT_REQUESTS) begin
          current = requests;
          requests++;
          present_port_request(current);
        end
      end
    end
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    s_axi_arvalid = 1'b0;
    last_edge = edge_count;
    if (waited >= AXI_TIMEOUT) begin
      fail($sformatf("reset_port: no handshake or response for %0d AXI cycles", AXI_TIMEOUT));
    end
    judge_port_requests(requests, first_edge, last_edge);
  endtask

  task automatic judge_port_requests(input int requests, input int unsigned first_edge,
                                     input int unsigned last_edge);
    int unsigned window_first [$];        // first reset edge of each reset in the window
    int unsigned seen_edge [$];           // first axi_clk edge after it
    int unsigned ready_limit;
    int resets;
    int on_axi_edge;
    int slverr_count;
    int first_reads;
    int first_writes;
    int first_wait;
    int first_request;
    bit doomed;
    bit cleared;
    logic [1:0] expected_response;
    logic [31:0] expected_data;

    // RESETS OF THE WINDOW
    resets = 0;
    on_axi_edge = 0;
    first_reads = 0;
    first_writes = 0;
    first_wait = 0;
    for (int r = 0; r < reset_first.size(); r++) begin
      if (reset_first[r] <= first_edge || reset_first[r] >= last_edge || r >= reset_last.size()) begin
        continue;
      end
      window_first.push_back(reset_first[r]);
      seen_edge.push_back(axi_edge_after(reset_first[r], 1));
      resets++;
      if (reset_first[r] % 2 == axi_parity) begin
        on_axi_edge++;
      end

      // READY low after the edge that sees the reset, while the core is in reset
      for (int sample = 0; sample < ready_edge.size(); sample++) begin
        if (ready_edge[sample] > seen_edge[resets - 1] && ready_edge[sample] <= reset_last[r] + CORE_RESET_DELAY
            && ready_high[sample]) begin
          fail($sformatf("reset at edges %0d to %0d: READY high at edge %0d, after the port saw the reset at %0d",
                         reset_first[r], reset_last[r], ready_edge[sample], seen_edge[resets - 1]));
        end
      end

      // First request taken after the reset, within four axi_clk edges of its end
      first_request = -1;
      for (int i = 0; i < requests; i++) begin
        if (port_accepted[i] > seen_edge[resets - 1]) begin
          first_request = i;
          break;
        end
      end
      ready_limit = axi_edge_after(reset_last[r] + 1, 4);
      if (first_request < 0) begin
        fail($sformatf("reset at edges %0d to %0d: no request taken after it", reset_first[r], reset_last[r]));
      end else if (port_accepted[first_request] > ready_limit) begin
        fail($sformatf("reset at edges %0d to %0d: first request taken at edge %0d, after edge %0d",
                       reset_first[r], reset_last[r], port_accepted[first_request], ready_limit));
      end else begin
        if ((int'(port_accepted[first_request]) - int'(reset_last[r])) / 2 > first_wait) begin
          first_wait = (int'(port_accepted[first_request]) - int'(reset_last[r])) / 2;
        end
        if (port_write[first_request]) begin
          first_writes++;
        end else begin
          first_reads++;
        end
      end
    end

    // RESPONSES
    slverr_count = 0;
    for (int i = 0; i < requests; i++) begin
      if (port_accepted[i] == 0) begin
        continue;
      end
      if (port_answered[i] == 0) begin
        fail($sformatf("reset_port request %0d, taken at edge %0d, never answered", i, port_accepted[i]));
        continue;
      end

      // SLVERR when a reset is seen after the request is taken and before its response
      doomed = 1'b0;
      for (int r = 0; r < seen_edge.size(); r++) begin
        if (seen_edge[r] >= port_accepted[i]) begin
          doomed = port_answered[i] > seen_edge[r];
          break;
        end
      end
      expected_response = doomed ? 2'b10 : 2'b00;

      // An OKAY read returns the write before it, unless a reset came between
      expected_data = '0;
      if (!port_write[i] && !doomed && port_response[i - 1] == 2'b00) begin
        cleared = 1'b0;
        for (int r = 0; r < window_first.size(); r++) begin
          if (window_first[r] > port_accepted[i - 1] && window_first[r] <= port_accepted[i]) begin
            cleared = 1'b1;
          end
        end
        expected_data = cleared ? 32'd0 : 32'(port_value[i - 1]);
      end
      if (port_response[i] !== expected_response
          || (!port_write[i] && port_data[i] !== expected_data)) begin
        fail($sformatf("reset_port %s %0d taken at edge %0d, answered at %0d: %b %h, expected %b %h",
                       port_write[i] ? "write" : "read", i, port_accepted[i], port_answered[i], port_response[i],
                       port_data[i], expected_response, expected_data));
      end
      if (port_response[i] === 2'b10) begin
        slverr_count++;
      end
    end

    $display("reset_port: %0d requests, %0d core resets (%0d on an axi_clk edge), %0d SLVERR, first access after a reset: %0d reads, %0d writes, taken at most %0d axi_clk edges after the reset",
             requests, resets, on_axi_edge, slverr_count, first_reads, first_writes, first_wait);
    if (on_axi_edge == 0 || on_axi_edge == resets || slverr_count == 0 || first_reads == 0 || first_writes == 0) begin
      fail("reset_port: the resets do not cover both axi_clk phases, SLVERR answers and both first accesses");
    end
  endtask

  // CRC_ERRORS of a lane that counts nearly every cycle, read back to back,
  // and IRQ_STATUS.CRC cleared while its events keep coming.
  task automatic counter_storm_procedure(input int lane);
    logic [31:0] data;
    logic [31:0] previous;
    logic [1:0] response;
    int count_first;
    int count_last;
    int rows_before;
    int rows_after;
    previous = '0;
    for (int trial = 0; trial < 24; trial++) begin
      count_first = storm_count[lane];
      axi_read(REG_LANE_COUNTERS + 12'(16 * lane), data, response, rows_before, rows_after, 0);
      count_last = storm_count[lane];
      if (response !== 2'b00 || data > 32'(count_last) || data + 16 < 32'(count_first) || data < previous) begin
        fail($sformatf("CRC_ERRORS[%0d] read %h (response %b) against %0d to %0d words sent, previous %h",
                       lane, data, response, count_first, count_last, previous));
      end
      previous = data;
      if (trial % 4 == 3) begin
        axi_write(REG_IRQ_STATUS, 32'h1, 4'hF, response);
        axi_read(REG_IRQ_STATUS, data, response, rows_before, rows_after, 0);
        if (!data[0]) begin
          fail("IRQ_STATUS.CRC stays clear while CRC events continue");
        end
      end
    end
  endtask

  // ROWS read while the client's rows flow, bounded by the rows on the bus
  task automatic rows_race_procedure(input int client);
    logic [31:0] data;
    logic [31:0] previous;
    logic [1:0] response;
    int count_first;
    int count_last;
    previous = '0;
    for (int trial = 0; trial < 24; trial++) begin
      axi_read(REG_ROWS + 12'(4 * client), data, response, count_first, count_last, client);
      if (response !== 2'b00 || int'(data) < count_first || int'(data) > count_last + 4 || data < previous) begin
        fail($sformatf("ROWS[%0d] read %0d (response %b) with %0d to %0d rows on the bus, previous %0d",
                       client, data, response, count_first, count_last, previous));
      end
      previous = data;
    end
  endtask

  // ROWS after CLEAR_COUNTERS in mid-traffic counts the rows after the clear
  task automatic rows_after_clear_procedure(input int client);
    logic [31:0] data;
    logic [1:0] response;
    int count_first;
    int count_last;
    int low;
    int high;
    axi_read(REG_ROWS + 12'(4 * client), data, response, count_first, count_last, client);
    low = rows_seen[client] - rows_at_clear_response[client] - 4;
    high = rows_seen[client] - rows_at_clear_request[client] + 4;
    if (!clear_seen) begin
      fail("no CLEAR_COUNTERS before the row count check");
    end else if (response !== 2'b00 || int'(data) < low || int'(data) > high) begin
      fail($sformatf("ROWS[%0d] after a clear in mid-traffic is %0d, expected %0d to %0d", client, data, low,
                     high));
    end
  endtask

  // One-cycle AXI reset with a request outstanding, then a read of another
  // register presented in the first AXI cycle after it
  task automatic axi_reset_procedure(input int variant);
    logic [31:0] data;
    int waited;
    bit address_done;
    bit data_done;
    bit stale;
    axi_phase();
    if (variant == 2) begin
      s_axi_bready = 1'b0;
    end
    if (variant == 3) begin
      s_axi_rready = 1'b0;
    end
    if (variant == 0 || variant == 3) begin
      s_axi_arvalid = 1'b1;
      s_axi_araddr = REG_ID;
    end else begin
      s_axi_awvalid = 1'b1;
      s_axi_awaddr = REG_IRQ_STATUS;
      s_axi_wvalid = 1'b1;
      s_axi_wdata = 32'd0;
      s_axi_wstrb = 4'hF;
    end

    // Wait for the request to be taken
    waited = 0;
    address_done = 1'b0;
    data_done = !s_axi_wvalid;
    while (!(address_done && data_done) && waited < AXI_TIMEOUT) begin
      if ((s_axi_arvalid && s_axi_arready === 1'b1) || (s_axi_awvalid && s_axi_awready === 1'b1)) begin
        address_done = 1'b1;
      end
      if (s_axi_wvalid && s_axi_wready === 1'b1) begin
        data_done = 1'b1;
      end
      axi_phase();
      if (address_done) begin
        s_axi_arvalid = 1'b0;
        s_axi_awvalid = 1'b0;
      end
      if (data_done) begin
        s_axi_wvalid = 1'b0;
      end
      waited++;
    end
    if (waited >= AXI_TIMEOUT) begin
      fail($sformatf("AXI reset variant %0d: request never accepted", variant));
    end

    // With READY held off, wait until the response is waiting
    waited = 0;
    while (((variant == 2 && s_axi_bvalid !== 1'b1) || (variant == 3 && s_axi_rvalid !== 1'b1))
           && waited < AXI_TIMEOUT) begin
      axi_phase();
      waited++;
    end

    // Reset sampled low at one AXI edge, high at the next
    axi_rst_n = 1'b0;
    axi_phase();
    axi_rst_n = 1'b1;
    s_axi_bready = 1'b1;
    s_axi_rready = 1'b1;
    if (s_axi_awready !== 1'b0 || s_axi_wready !== 1'b0 || s_axi_arready !== 1'b0 || s_axi_bvalid !== 1'b0
        || s_axi_rvalid !== 1'b0) begin
      fail($sformatf("AXI reset variant %0d: READY or a response valid is high in reset", variant));
    end
    axi_phase();
    if (s_axi_awready !== 1'b1 || s_axi_wready !== 1'b1 || s_axi_arready !== 1'b1) begin
      fail($sformatf("AXI reset variant %0d: READY low in the first cycle after the reset", variant));
    end
    if (s_axi_bvalid === 1'b1 || s_axi_rvalid === 1'b1) begin
      fail($sformatf("AXI reset variant %0d: a response from before the reset", variant));
    end
    s_axi_arvalid = 1'b1;
    s_axi_araddr = REG_CONFIG;
    axi_phase();
    s_axi_arvalid = 1'b0;
    waited = 0;
    stale = 1'b0;
    while (s_axi_rvalid !== 1'b1 && waited < AXI_TIMEOUT) begin
      if (s_axi_bvalid === 1'b1) begin
        stale = 1'b1;
      end
      axi_phase();
      waited++;
    end
    data = s_axi_rdata;
    if (waited >= AXI_TIMEOUT) begin
      fail($sformatf("AXI reset variant %0d: read after the reset never answered", variant));
    end else if (data !== 32'(LANES) || s_axi_rresp !== 2'b00) begin
      fail($sformatf("AXI reset variant %0d: read of CONFIG after the reset gave %h response %b", variant, data,
                     s_axi_rresp));
    end
    if (stale) begin
      fail($sformatf("AXI reset variant %0d: write response after the reset", variant));
    end
    repeat (6) begin
      axi_phase();
      if (s_axi_rvalid === 1'b1 || s_axi_bvalid === 1'b1) begin
        fail($sformatf("AXI reset variant %0d: extra response after the reset", variant));
      end
    end
  endtask

  // IRQ_STATUS read with only CRC enabled, while one CRC event of `lane`
  // lands at a later offset from the read in each trial. At the rise of
  // RVALID irq must agree with the value read.
  task automatic irq_agreement_procedure(input int lane);
    logic [31:0] data;
    logic [31:0] enable;
    logic [1:0] response;
    int rows_before;
    int rows_after;
    int set_reads;
    axi_read(REG_IRQ_ENABLE, enable, response, rows_before, rows_after, 0);
    axi_write(REG_IRQ_ENABLE, 32'h1, 4'hF, response);
    set_reads = 0;
    for (int offset = 0; offset < IRQ_OFFSETS; offset++) begin
      axi_write(REG_IRQ_STATUS, 32'hFF, 4'hF, response);
      axi_phase();
      inject_cycle[lane] = program_cycle_next() + offset;
      repeat (IRQ_READ_DELAY) axi_phase();
      axi_read(REG_IRQ_STATUS, data, response, rows_before, rows_after, 0);
      if (response !== 2'b00) begin
        fail($sformatf("IRQ_STATUS read with a CRC event at offset %0d: response %b", offset, response));
      end else if (r_irq !== data[0]) begin
        fail($sformatf("IRQ_STATUS read with a CRC event at offset %0d returned %h while irq is %b", offset,
                       data, r_irq));
      end
      if (data[0]) begin
        set_reads++;
      end

      // Let a late event land before the next clear
      repeat (IRQ_READ_DELAY) axi_phase();
    end
    inject_cycle[lane] = -1;
    axi_write(REG_IRQ_STATUS, 32'hFF, 4'hF, response);
    axi_write(REG_IRQ_ENABLE, enable, 4'hF, response);
    $display("irq_agreement: %0d of %0d reads found CRC set", set_reads, IRQ_OFFSETS);
    if (set_reads == 0 || set_reads == IRQ_OFFSETS) begin
      fail("irq_agreement: the CRC events do not fall on both sides of the reads");
    end
  endtask

  // WATCHDOG
  initial begin : watchdog
    wait (program_running);
    forever begin
      @(negedge clk);
      if (finish_cycle < 0 && program_cycle_seen() > 4000000) begin
        $display("FAIL %s: watchdog, no end of program", test_name);
        $display("BENCH FAIL (watchdog)");
        $finish;
      end
      if (finish_cycle >= 0 && program_cycle_seen() > finish_cycle + 6000 && !finished) begin
        $display("FAIL %s: watchdog at the end of the run", test_name);
        $display("BENCH FAIL (watchdog)");
        $finish;
      end
    end
  end

endmodule
