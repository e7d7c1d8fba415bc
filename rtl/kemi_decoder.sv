// Configuration decoder and global registers. A configuration beat marks the
// slots of its frame in a pending mask, and we move the lowest pending slot into
// the command register and execute it there. Way writes leave on the
// configuration chain as a header and a data word, reads go to the selector, and
// global writes are applied here. After a hash write that goes out on the chain,
// or a read, the next command waits CHAIN_DRAIN cycles.
module kemi_decoder
  import kemi_pkg::*;
(
  input  logic        clk,
  input  logic        reset_n,
  input  logic        config_valid,
  input  logic        config_first,
  input  logic        config_tagged,
  input  logic        config_last,
  input  logic [511:0] config_data,
  input  logic [63:0] config_keep,
  input  logic        packet_lookup,
  input  logic        packet_ignored,
  input  logic        packet_dropped,
  input  logic        init_done,
  input  logic        flush_active,
  input  logic        flush_done,
  input  logic        sweep_busy,
  input  logic        read_taken,
  output logic        busy,
  output logic        busy_next,
  output logic        read_valid,
  output logic        read_global,
  output logic [7:0]  read_target,
  output logic [15:0] read_address,
  output logic [31:0] read_value,
  output logic        enable,
  output logic [31:0] timeout,
  output logic        tick,
  output logic        flush_start,
  output logic        cfg_valid,
  output logic [31:0] cfg_data
);

  localparam int SLOTS = 8;
  localparam int DRAIN_W = $clog2(CHAIN_DRAIN + 1);
  localparam logic [31:0] ID_VALUE = 32'h4B46_0000 + WAYS;
  localparam logic [31:0] TICK_DIV_RESET = 32'd1024;

  function automatic logic [31:0] word32(input logic [511:0] data, input int offset);
    return {data[8*offset +: 8], data[8*(offset+1) +: 8], data[8*(offset+2) +: 8], data[8*(offset+3) +: 8]};
  endfunction

  logic [SLOTS-1:0] covered;
  logic [2:0] count_slot;
  logic [15:0] count_word;
  logic [15:0] command_count;
  logic [15:0] commands_left;
  logic [15:0] limit;
  logic [3:0] beat_commands;
  logic [SLOTS-1:0] in_frame;
  logic frame_fault;
  logic frame_error;
  logic [SLOTS-1:0] pending;
  logic [SLOTS-1:0] pending_next;
  logic [SLOTS-1:0] pick;
  logic pick_command;
  logic [31:0] pick_header;
  logic [31:0] pick_data;
  logic pick_covered;
  logic command_valid;
  logic command_valid_next;
  logic [31:0] command_header;
  logic [31:0] command_data;
  logic command_covered;
  logic command_done;
  logic command_error;
  logic [7:0] opcode;
  logic [7:0] target;
  logic [15:0] address;
  logic is_write;
  logic is_read;
  logic to_global;
  logic to_way;
  logic malformed;
  logic hash_register;
  logic hash_allowed;
  logic sending_data;
  logic send_header;
  logic send_data;
  logic global_write;
  logic refuse;
  logic [DRAIN_W-1:0] drain;
  logic drained;
  logic flush_requested;
  logic flush_dirty;
  logic clean;
  logic hash_refused;
  logic cfg_error;
  logic [31:0] tick_div;
  logic [31:0] tick_cycle;
  logic [31:0] tick_limit;
  logic [STAMP_W-1:0] stamp;
  logic [STAMP_W-33:0] stamp_high;
  logic [31:0] pkt_lookup;
  logic [31:0] pkt_ignored;
  logic [31:0] pkt_dropped;
  logic [31:0] cfg_frames;

  // slots of a new beat
  for (genvar slot = 0; slot < SLOTS; slot++) begin : g_covered
    assign covered[slot] = &config_keep[8*slot +: 8];
  end

  assign count_slot = config_tagged ? 3'd3 : 3'd2;
  assign count_word = config_tagged ? {config_data[8*26 +: 8], config_data[8*27 +: 8]} : {config_data[8*18 +: 8], config_data[8*19 +: 8]};
  assign command_count = covered[count_slot] ? count_word : 16'd0;
  assign limit = config_first ? command_count : commands_left;
  assign beat_commands = config_first ? 4'd7 - 4'(count_slot) : 4'd8;

  always_comb begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      if (config_first) begin
        in_frame[slot] = slot > int'(count_slot) && 16'(slot - int'(count_slot)) <= limit;
      end else begin
        in_frame[slot] = 16'(slot + 1) <= limit;
      end
    end
  end

  // A frame without a whole count slot executes nothing. Slots that tkeep
  // leaves partly empty stay in the mask and fail in their own turn.
  assign frame_fault = (config_first && !covered[count_slot]) || (config_last && limit > 16'(beat_commands));

  always_ff @(posedge clk) begin
    if (config_valid) begin
      commands_left <= limit > 16'(beat_commands) ? limit - 16'(beat_commands) : 16'd0;
    end
  end

  // slot pick
  assign pick_command = pending != '0 && (!command_valid || command_done);
  assign pick = pending & ~(pending - 1'b1);

  always_comb begin
    pick_header = '0;
    pick_data = '0;
    for (int slot = 0; slot < SLOTS; slot++) begin
      pick_header |= pick[slot] ? word32(config_data, 8 * slot) : '0;
      pick_data |= pick[slot] ? word32(config_data, 8 * slot + 4) : '0;
    end
  end

  assign pick_covered = (pick & covered) != '0;

  always_comb begin
    if (config_valid) begin
      pending_next = in_frame;
    end else if (pick_command) begin
      pending_next = pending & ~pick;
    end else begin
      pending_next = pending;
    end
  end

  assign command_valid_next = pick_command || (command_valid && !command_done);
  assign busy = pending != '0 || command_valid;
  assign busy_next = pending_next != '0 || command_valid_next;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      pending <= '0;
      command_valid <= 1'b0;
    end else begin
      pending <= pending_next;
      command_valid <= command_valid_next;
    end
  end

  always_ff @(posedge clk) begin
    if (pick_command) begin
      command_header <= pick_header;
      command_data <= pick_data;
      command_covered <= pick_covered;
    end
  end

  // command decode
  assign opcode = command_header[31:24];
  assign target = command_header[23:16];
  assign address = command_header[15:0];
  assign is_write = opcode == CMD_WRITE;
  assign is_read = opcode == CMD_READ;
  assign to_global = target == TARGET_GLOBAL;
  assign to_way = target < 8'(WAYS);
  assign malformed = !command_covered || !(is_write || is_read) || !(to_global || to_way);
  assign hash_register = address[15:4] == '0;
  assign hash_allowed = !enable && clean;

  // A global write also waits for sweeps between admission and stage A,
  // because they compare their age with TIMEOUT there.
  always_comb begin
    command_done = 1'b0;
    command_error = 1'b0;
    read_valid = 1'b0;
    send_header = 1'b0;
    send_data = 1'b0;
    global_write = 1'b0;
    refuse = 1'b0;
    if (command_valid && drained) begin
      if (malformed) begin
        command_error = 1'b1;
        command_done = 1'b1;
      end else if (is_read) begin
        read_valid = 1'b1;
        command_done = read_taken;
      end else if (to_global) begin
        global_write = !sweep_busy;
        command_done = global_write;
      end else if (!hash_register) begin
        command_done = 1'b1;
      end else if (!hash_allowed) begin
        refuse = 1'b1;
        command_done = 1'b1;
      end else if (sending_data) begin
        send_data = 1'b1;
        command_done = 1'b1;
      end else begin
        send_header = 1'b1;
      end
    end
  end

  assign read_global = to_global;
  assign read_target = target;
  assign read_address = address;

  // configuration chain
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      cfg_valid <= 1'b0;
      sending_data <= 1'b0;
    end else begin
      cfg_valid <= send_header || send_data;
      if (send_header) begin
        sending_data <= 1'b1;
      end else if (send_data) begin
        sending_data <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (send_header) begin
      cfg_data <= command_header;
    end else if (send_data) begin
      cfg_data <= command_data;
    end
  end

  // The drain covers the outermost way applying a write and the addressed way
  // sampling its register for a read, late in its pipeline.
  assign drained = drain == '0;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      drain <= '0;
    end else if (send_data || read_taken) begin
      drain <= DRAIN_W'(CHAIN_DRAIN);
    end else if (!drained) begin
      drain <= drain - 1'b1;
    end
  end

  // control and status. A FLUSH write during a flush is ignored, so the walk
  // is never restarted.
  assign flush_requested = global_write && address == REG_CTRL && command_data[1] && !flush_active;
  assign flush_start = flush_requested;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      enable <= 1'b0;
      flush_dirty <= 1'b0;
      clean <= 1'b1;
      hash_refused <= 1'b0;
      cfg_error <= 1'b0;
      frame_error <= 1'b0;
      timeout <= '0;
      tick_div <= TICK_DIV_RESET;
    end else begin
      if (global_write && address == REG_CTRL) begin
        enable <= command_data[0];
        flush_dirty <= flush_requested ? command_data[0] : flush_dirty || command_data[0];
        if (command_data[0]) begin
          clean <= 1'b0;
        end
      end else if (flush_done && !flush_dirty) begin
        clean <= 1'b1;
      end

      if (refuse) begin
        hash_refused <= 1'b1;
      end else if (global_write && address == REG_STATUS && command_data[2]) begin
        hash_refused <= 1'b0;
      end

      // a short frame is flagged after the commands that it did carry
      if (command_error) begin
        cfg_error <= 1'b1;
      end else if (frame_error && !busy) begin
        cfg_error <= 1'b1;
      end else if (global_write && address == REG_STATUS && command_data[3]) begin
        cfg_error <= 1'b0;
      end

      if (config_valid) begin
        frame_error <= frame_fault;
      end else if (!busy) begin
        frame_error <= 1'b0;
      end

      if (global_write && address == REG_TIMEOUT) begin
        timeout <= command_data;
      end

      if (global_write && address == REG_TICK_DIV) begin
        tick_div <= command_data;
      end
    end
  end

  // tick counter
  assign tick = tick_cycle == tick_limit;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      tick_cycle <= '0;
      tick_limit <= TICK_DIV_RESET - 1'b1;
      stamp <= '0;
    end else begin
      if (global_write && address == REG_TICK_DIV) begin
        tick_cycle <= '0;
        tick_limit <= command_data == '0 ? '0 : command_data - 1'b1;
      end else if (tick) begin
        tick_cycle <= '0;
      end else begin
        tick_cycle <= tick_cycle + 1'b1;
      end
      if (tick) begin
        stamp <= stamp + 1'b1;
      end
    end
  end

  // STAMP_HI snapshot
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      stamp_high <= '0;
    end else if (read_taken && to_global && address == REG_STAMP_LO) begin
      stamp_high <= stamp[STAMP_W-1:32];
    end
  end

  // packet counters
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      pkt_lookup <= '0;
      pkt_ignored <= '0;
      pkt_dropped <= '0;
      cfg_frames <= '0;
    end else begin
      pkt_lookup <= pkt_lookup + 32'(packet_lookup);
      pkt_ignored <= pkt_ignored + 32'(packet_ignored);
      pkt_dropped <= pkt_dropped + 32'(packet_dropped);
      cfg_frames <= cfg_frames + 32'(config_valid && config_first);
    end
  end

  // global register read
  always_comb begin
    case (address)
      REG_CTRL: read_value = {30'b0, flush_active, enable};
      REG_STATUS: read_value = {28'b0, cfg_error, hash_refused, clean, init_done};
      REG_TICK_DIV: read_value = tick_div;
      REG_TIMEOUT: read_value = timeout;
      REG_STAMP_LO: read_value = stamp[31:0];
      REG_STAMP_HI: read_value = 32'(stamp_high);
      REG_PKT_LOOKUP: read_value = pkt_lookup;
      REG_PKT_IGNORED: read_value = pkt_ignored;
      REG_PKT_DROPPED: read_value = pkt_dropped;
      REG_CFG_FRAMES: read_value = cfg_frames;
      REG_ID: read_value = ID_VALUE;
      default: read_value = '0;
    endcase
  end

endmodule
