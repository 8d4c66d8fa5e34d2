module dcu_arbiter (
  input  logic         clk,
  input  logic         reset_n,

  input  logic         store_owned,
  input  logic         store_write,
  input  logic [6:0]   store_set,
  input  logic [1:0]   store_way,
  input  logic [1:0]   store_chunk,
  input  logic [63:0]  store_entry,
  input  logic         store_in_read,
  input  logic         store_block,
  input  logic         lock_valid,
  input  logic [6:0]   lock_set,

  input  logic         bist_request,
  input  logic         bist_write,
  input  logic         bist_tag,
  input  logic [7:0]   bist_address,
  input  logic         bist_half,
  input  logic         bist_ones,
  output logic         bist_grant,

  input  logic         fill_beat,
  input  logic         fill_install,
  input  logic         fill_last,
  input  logic [6:0]   fill_set,
  input  logic [1:0]   fill_way,
  input  logic [1:0]   fill_chunk,
  input  logic [127:0] fill_data,
  input  logic [63:0]  fill_entry,

  input  logic         correction_request,
  input  logic [6:0]   correction_set,
  input  logic [1:0]   correction_way,
  input  logic [63:0]  correction_entry,
  output logic         correction_grant,

  input  logic         seq_request,
  input  logic [1:0]   seq_kind,
  input  logic [6:0]   seq_set,
  input  logic [1:0]   seq_chunk,
  output logic         seq_grant,

  input  logic         replay_request,
  input  logic         replay_store,
  input  logic [6:0]   replay_set,
  input  logic [1:0]   replay_chunk,
  output logic         replay_grant,
  output logic         replay_selected,

  input  logic         new_request,
  input  logic         new_store,
  input  logic [6:0]   new_set,
  input  logic [1:0]   new_chunk,
  output logic         new_grant,

  output logic         store_granted,
  output logic         entry_written,

  output logic [3:0]   tag_enable,
  output logic         tag_write,
  output logic [6:0]   tag_set,
  output logic [63:0]  tag_write_data,
  output logic [7:0]   data_enable,
  output logic         data_write,
  output logic [7:0]   data_address,
  output logic         data_write_merge,
  output logic [127:0] data_write_data,

  output logic         read_half,
  output logic         bist_response_valid,
  output logic         bist_response_tag
);

  localparam logic [1:0] SEQ_NONE = 2'd0;
  localparam logic [1:0] SEQ_TAG = 2'd1;

  logic       maintenance_start;
  logic       take_correction;
  logic       take_sequencer;
  logic       upper;
  logic       replay_blocked;
  logic       new_blocked;
  logic       replay_ok;
  logic       new_ok;
  logic [6:0] set;
  logic [1:0] chunk;
  logic       half;

  // a maintenance slot never starts while a store sits between its read
  // and its write. A store in M owns its slot outright.
  assign maintenance_start = !store_in_read;
  assign take_correction = correction_request && maintenance_start;
  assign take_sequencer = seq_request && maintenance_start;
  assign upper = bist_request || fill_beat || take_correction || take_sequencer;

  assign replay_blocked = replay_store && (store_block || (lock_valid && lock_set == replay_set));
  assign new_blocked = new_store && (store_block || (lock_valid && lock_set == new_set));
  assign replay_ok = replay_request && !replay_blocked;
  assign new_ok = new_request && !new_blocked;

  // priority: store write, bist, fill beat, correction, sequencer, replay, new request
  assign bist_grant = !store_owned && bist_request;
  assign correction_grant = !store_owned && !bist_request && !fill_beat && take_correction;
  assign seq_grant = !store_owned && !bist_request && !fill_beat && !take_correction && take_sequencer;
  assign replay_grant = !store_owned && !upper && replay_ok;
  assign new_grant = !store_owned && !upper && !replay_ok && new_ok;

  assign replay_selected = replay_ok;
  assign store_granted = (replay_grant && replay_store) || (new_grant && new_store);

  // macro pins
  always_comb begin
    tag_enable = 4'd0;
    tag_write = 1'b0;
    tag_write_data = store_entry;
    data_enable = 8'd0;
    data_write = 1'b0;
    data_write_merge = 1'b0;
    data_write_data = fill_data;
    entry_written = 1'b0;
    set = new_set;
    chunk = new_chunk;

    if (store_owned) begin
      set = store_set;
      chunk = store_chunk;
      tag_write = 1'b1;
      data_write = 1'b1;
      data_write_merge = 1'b1;
      tag_enable[store_way] = store_write;
      data_enable[{store_way, store_chunk[1]}] = store_write;
      entry_written = store_write;
    end else if (bist_request) begin
      set = bist_address[7:1];
      chunk = {bist_half, bist_address[0]};
      tag_write = bist_write;
      data_write = bist_write;
      tag_write_data = {64{bist_ones}};
      data_write_data = {128{bist_ones}};
      if (bist_tag) begin
        set = bist_address[6:0];
        tag_enable = 4'hf;
      end else begin
        data_enable = bist_half ? 8'b1010_1010 : 8'b0101_0101;
      end
    end else if (fill_beat) begin
      set = fill_set;
      chunk = fill_chunk;
      tag_write = 1'b1;
      data_write = 1'b1;
      tag_write_data = fill_entry;
      tag_enable[fill_way] = fill_install && fill_last;
      data_enable[{fill_way, fill_chunk[1]}] = fill_install;
      entry_written = fill_install && fill_last;
    end else if (take_correction) begin
      set = correction_set;
      tag_write = 1'b1;
      tag_write_data = correction_entry;
      tag_enable[correction_way] = 1'b1;
      entry_written = 1'b1;
    end else if (take_sequencer) begin
      set = seq_set;
      chunk = seq_chunk;
      if (seq_kind == SEQ_TAG) begin
        tag_enable = 4'hf;
      end else if (seq_kind != SEQ_NONE) begin
        tag_enable = {4{seq_chunk == 2'd0}};
        data_enable = seq_chunk[1] ? 8'b1010_1010 : 8'b0101_0101;
      end
    end else if (replay_ok) begin
      set = replay_set;
      chunk = replay_chunk;
      tag_enable = 4'hf;
      data_enable = replay_chunk[1] ? 8'b1010_1010 : 8'b0101_0101;
    end else if (new_request) begin
      tag_enable = 4'hf;
      data_enable = new_chunk[1] ? 8'b1010_1010 : 8'b0101_0101;
    end
  end

  assign tag_set = set;
  assign half = chunk[1];
  assign data_address = {set, chunk[0]};

  // read returns
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      read_half <= 1'b0;
      bist_response_valid <= 1'b0;
      bist_response_tag <= 1'b0;
    end else begin
      read_half <= half;
      bist_response_valid <= bist_grant && !bist_write;
      bist_response_tag <= bist_tag;
    end
  end

  fill_slot_free: assert property (@(posedge clk) disable iff (reset_n !== 1'b1) fill_beat |-> !store_owned);
  bist_alone: assert property (@(posedge clk) disable iff (reset_n !== 1'b1)
    bist_request |-> !(fill_beat || correction_request || seq_request || replay_request || new_request || store_owned));

endmodule
