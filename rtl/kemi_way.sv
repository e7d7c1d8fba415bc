// One way of the flow table: hash, record store, compare, update and export.
// An operation on key_* in cycle k is hashed in k+1, read by the macros at the
// end of k+1 and answered on rsp_* in k+3. It carries a copy of its record that
// takes every write to its slot up to its own write at the end of k+7, where
// the commit turns the copy into the new record and, for a replace, eviction or
// read, into an export record.
module kemi_way
  import kemi_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic [2:0]         way_id,
  input  logic               scan_en,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [1:0]         scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [1:0]         scan_out,
  input  logic               key_valid,
  input  logic [1:0]         key_op,
  input  logic [KEY_W-1:0]   key_data,
  output logic               rsp_valid,
  output logic               rsp_hit,
  output logic               rsp_empty,
  output logic [INDEX_W-1:0] rsp_index,
  output logic [STAMP_W-1:0] rsp_stamp,
  input  logic               cmt_valid,
  input  logic [2:0]         cmt_way,
  input  logic [1:0]         cmt_action,
  input  logic [STAMP_W-1:0] cmt_stamp,
  input  logic               cfg_in_valid,
  input  logic [31:0]        cfg_in_data,
  output logic               cfg_out_valid,
  output logic [31:0]        cfg_out_data,
  input  logic               exp_in_valid,
  input  logic               exp_in_status,
  input  logic [REC_W-1:0]   exp_in_data,
  output logic               exp_out_valid,
  output logic               exp_out_status,
  output logic [REC_W-1:0]   exp_out_data
);

  function automatic logic [REC_W-1:0] counted(
    input logic [REC_W-1:0] record,
    input logic [LEN_W-1:0] length,
    input logic [STAMP_W-1:0] stamp
  );
    counted = record;
    counted[PKTS_LSB +: PKTS_W] = record[PKTS_LSB +: PKTS_W] + 1'b1;
    counted[BYTES_LSB +: BYTES_W] = record[BYTES_LSB +: BYTES_W] + BYTES_W'(length);
    counted[LAST_LSB +: STAMP_W] = stamp;
  endfunction

  // Stage s holds the operation of cycle k during cycle k + s.
  localparam int READ_STAGE = 2;
  localparam int COPY_STAGE = 3;
  localparam int WRITE_STAGE = 7;

  logic reset_n;
  logic [WRITE_STAGE:1] valid;
  logic [WRITE_STAGE:1] stage_clk;
  logic [1:0] input_op;
  logic [KEY_W-1:0] input_key;
  logic [1:0] op [1:WRITE_STAGE];
  logic [KEY_W-1:0] key [1:WRITE_STAGE];
  logic [INDEX_W-1:0] index [READ_STAGE:WRITE_STAGE];
  logic [REC_W-1:0] copy [COPY_STAGE:WRITE_STAGE];
  logic [INDEX_W-1:0] hash_index;
  logic [INDEX_W-1:0] read_index;
  logic read_enable;
  logic [REC_W-1:0] read_record;
  logic commit_valid;
  logic [2:0] commit_way;
  logic [1:0] commit_action;
  logic [STAMP_W-1:0] commit_stamp;
  logic commit_write;
  logic base_from_write;
  logic [REC_W-1:0] base_record;
  logic [REC_W-1:0] counted_write;
  logic [REC_W-1:0] counted_copy;
  logic [REC_W-1:0] counted_record;
  logic [REC_W-1:0] new_record;
  logic clear_record;
  logic [PAIR_W-1:0] pair;
  logic [LEN_W-1:0] length;
  logic init_active;
  logic [6:0] init_row;
  logic [1:0] write_enable;
  logic [6:0] write_row;
  logic write_valid;
  logic [INDEX_W-1:0] write_index;
  logic [REC_W-1:0] write_record;
  logic write_clk;
  logic [31:0] register_value;
  logic read_here;
  logic evict_here;
  logic [REC_W-1:0] status_record;
  logic export_valid;
  logic [REC_W-1:0] export_record;

  assign scan_out = '0;

  // reset register
  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  // operation valid pipeline
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      valid <= '0;
    end else begin
      valid <= {valid[WRITE_STAGE-1:1], key_valid};
    end
  end

  // stage clock gates
  kemi_clock_gate u_key_gate (
    .clk(clk),
    .enable(key_valid),
    .test_enable(scan_en),
    .gated_clk(stage_clk[1])
  );

  for (genvar stage = 2; stage <= WRITE_STAGE; stage++) begin : g_stage_gate
    kemi_clock_gate u_gate (
      .clk(clk),
      .enable(valid[stage-1]),
      .test_enable(scan_en),
      .gated_clk(stage_clk[stage])
    );
  end

  // key input register
  always_ff @(posedge stage_clk[1]) begin
    input_op <= key_op;
    input_key <= key_data;
  end

  assign op[1] = input_op;
  assign key[1] = input_key;

  // hash, chain stage and way registers
  kemi_way_hash u_hash (
    .clk(clk),
    .reset_n(reset_n),
    .way_id(way_id),
    .scan_en(scan_en),
    .cfg_in_valid(cfg_in_valid),
    .cfg_in_data(cfg_in_data),
    .cfg_out_valid(cfg_out_valid),
    .cfg_out_data(cfg_out_data),
    .pair(key[1][PAIR_W-1:0]),
    .index(hash_index),
    .register_address(key[WRITE_STAGE][15:0]),
    .register_value(register_value)
  );

  // macro read
  assign read_index = op[1] == OP_SWEEP ? key[1][INDEX_W-1:0] : hash_index;
  assign read_enable = valid[1];

  kemi_way_store u_store (
    .clk(clk),
    .scan_en(scan_en),
    .read_enable(read_enable),
    .read_index(read_index),
    .data_bank(index[READ_STAGE][INDEX_W-1]),
    .read_record(read_record),
    .write_enable(write_enable),
    .write_row(write_row),
    .write_record(new_record)
  );

  // response from the raw macro record
  assign rsp_valid = valid[COPY_STAGE];
  assign rsp_index = index[COPY_STAGE];

  always_ff @(posedge stage_clk[COPY_STAGE]) begin
    rsp_hit <= read_record[PKTS_LSB +: PKTS_W] != '0 && read_record[PAIR_W-1:0] == key[READ_STAGE][PAIR_W-1:0];
    rsp_empty <= read_record[PKTS_LSB +: PKTS_W] == '0;
    rsp_stamp <= read_record[LAST_LSB +: STAMP_W];
  end

  // Stage registers. The macros may return any word when a read meets a write
  // on one row, so each record copy takes every write sampled from its own
  // read edge on, one cycle late from the write register.
  for (genvar stage = 2; stage <= WRITE_STAGE; stage++) begin : g_stage
    logic [1:0] op_q;
    logic [KEY_W-1:0] key_q;
    logic [INDEX_W-1:0] index_q;

    always_ff @(posedge stage_clk[stage]) begin
      op_q <= op[stage-1];
      key_q <= key[stage-1];
    end

    assign op[stage] = op_q;
    assign key[stage] = key_q;

    if (stage == READ_STAGE) begin : g_read
      always_ff @(posedge stage_clk[stage]) begin
        index_q <= read_index;
      end
    end else begin : g_index
      always_ff @(posedge stage_clk[stage]) begin
        index_q <= index[stage-1];
      end
    end

    assign index[stage] = index_q;

    if (stage >= COPY_STAGE) begin : g_copy
      logic [REC_W-1:0] source;
      logic [REC_W-1:0] copy_q;

      if (stage == COPY_STAGE) begin : g_first
        assign source = read_record;
      end else begin : g_next
        assign source = copy[stage-1];
      end

      always_ff @(posedge stage_clk[stage]) begin
        if (write_valid && write_index == index[stage-1]) begin
          copy_q <= write_record;
        end else begin
          copy_q <= source;
        end
      end

      assign copy[stage] = copy_q;
    end
  end

  // The last write before our own comes straight from the write register. We
  // compare its slot a cycle early and count both candidates, so the wide
  // select settles while the adders run. The select is written as AND and OR
  // because synthesis would otherwise move a mux in front of a single adder.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      base_from_write <= 1'b0;
    end else begin
      base_from_write <= commit_write && index[WRITE_STAGE] == index[WRITE_STAGE-1];
    end
  end

  assign base_record = base_from_write ? write_record : copy[WRITE_STAGE];
  assign counted_write = counted(write_record, length, commit_stamp);
  assign counted_copy = counted(copy[WRITE_STAGE], length, commit_stamp);
  assign counted_record = (counted_write & {REC_W{base_from_write}}) | (counted_copy & {REC_W{!base_from_write}});

  // commit register
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      commit_valid <= 1'b0;
    end else begin
      commit_valid <= cmt_valid;
    end
  end

  always_ff @(posedge clk) begin
    commit_way <= cmt_way;
    commit_action <= cmt_action;
    commit_stamp <= cmt_stamp;
  end

  assign commit_write = commit_valid && commit_way == way_id;

  // new record
  assign pair = key[WRITE_STAGE][PAIR_W-1:0];
  assign length = key[WRITE_STAGE][PAIR_W +: LEN_W];
  assign clear_record = init_active || commit_action == ACT_EVICT;

  always_comb begin
    new_record = '0;
    if (!clear_record) begin
      if (commit_action == ACT_UPDATE) begin
        new_record = counted_record;
      end else begin
        new_record[PAIR_W-1:0] = pair;
        new_record[PKTS_LSB +: PKTS_W] = PKTS_W'(1);
        new_record[BYTES_LSB +: BYTES_W] = BYTES_W'(length);
        new_record[FIRST_LSB +: STAMP_W] = commit_stamp;
        new_record[LAST_LSB +: STAMP_W] = commit_stamp;
      end
    end
  end

  // table initialisation
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      init_active <= 1'b1;
      init_row <= '0;
    end else if (init_active) begin
      init_row <= init_row + 1'b1;
      if (init_row == '1) begin
        init_active <= 1'b0;
      end
    end
  end

  // macro write
  assign write_enable[0] = init_active || (commit_write && !index[WRITE_STAGE][INDEX_W-1]);
  assign write_enable[1] = init_active || (commit_write && index[WRITE_STAGE][INDEX_W-1]);
  assign write_row = init_active ? init_row : index[WRITE_STAGE][6:0];

  // write register for the copies
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      write_valid <= 1'b0;
    end else begin
      write_valid <= commit_write;
    end
  end

  kemi_clock_gate u_write_gate (
    .clk(clk),
    .enable(commit_write),
    .test_enable(scan_en),
    .gated_clk(write_clk)
  );

  always_ff @(posedge write_clk) begin
    write_index <= index[WRITE_STAGE];
    write_record <= new_record;
  end

  // export record
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      read_here <= 1'b0;
    end else begin
      read_here <= valid[WRITE_STAGE-1] && op[WRITE_STAGE-1] == OP_READ && key[WRITE_STAGE-1][23:16] == {5'b0, way_id};
    end
  end

  assign evict_here = commit_write && (commit_action == ACT_REPLACE || commit_action == ACT_EVICT);
  assign export_valid = read_here || evict_here;

  assign status_record = {200'b0, key[WRITE_STAGE][23:0], register_value};

  assign export_record = read_here ? status_record : base_record;

  kemi_way_export u_export (
    .clk(clk),
    .reset_n(reset_n),
    .way_id(way_id),
    .scan_en(scan_en),
    .record_valid(export_valid),
    .record_status(read_here),
    .record_data(export_record),
    .exp_in_valid(exp_in_valid),
    .exp_in_status(exp_in_status),
    .exp_in_data(exp_in_data),
    .exp_out_valid(exp_out_valid),
    .exp_out_status(exp_out_status),
    .exp_out_data(exp_out_data)
  );

endmodule
