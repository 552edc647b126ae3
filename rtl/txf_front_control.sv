// Valid bits of the front end, the request port's ready and the front end's clock-gate mode.
// An accepted request becomes two levels in a queue of three level registers, and the decode stage
// always reads the head, so no select sits in front of the decode logic. req_ready comes from a register
// that is high when two entries are free, which gives one request every two cycles with req_valid held
// high.
// A stage loads whenever the next one is empty or loads too.
// With the clock gates forced on the decode and map registers load on every edge, so the front end then
// admits a level only when decode and map are empty and the words stage is empty or issues its level at
// the same edge, and moves it on at every edge; the queue and the words registers keep their contents
// through their own enables. In that mode req_ready rises only when the queue, decode and map will be
// empty, so that an accepted request never waits behind another. When mode bit 0 is set, req_ready stays
// low and the stages keep moving under the gated rules until the queue, decode and map are empty; the
// forced mode then starts.
module txf_front_control (
  input  logic clk,
  input  logic rst_n,
  input  logic ring_gates_on,
  output logic gates_on,

  input  logic req_valid,
  output logic ready,

  // Queue: head from the second entry or the new level 0, second entry from the third or a new level,
  // third entry from the new level 1
  output logic queue_load,
  output logic head_from_next,
  output logic head_from_port,
  output logic second_from_third,
  output logic second_from_level0,
  output logic second_from_level1,
  output logic third_from_level1,

  // Stages
  output logic load_decode,
  output logic load_map,
  output logic load_words,
  output logic hold_words,

  // Issue
  output logic words_valid,
  input  logic take
);

  logic ready_q;
  logic accept;
  logic head_valid_q;
  logic second_valid_q;
  logic third_valid_q;
  logic decode_valid_q;
  logic map_valid_q;
  logic words_valid_q;
  logic gates_on_q;
  logic switching;

  // While the front end switches into the forced mode it takes no request
  assign switching = ring_gates_on && !gates_on_q;
  assign ready = ready_q && !switching;
  assign accept = req_valid && ready && rst_n;

  // Loads while the gates gate
  logic words_free;
  logic map_free;
  logic load_words_gated;
  logic load_map_gated;

  assign words_free = !words_valid_q || take;
  assign load_words_gated = map_valid_q && words_free;
  assign map_free = !map_valid_q || load_words_gated;
  assign load_map_gated = decode_valid_q && map_free;

  // Decode's load in both modes. While the gates gate, the head moves on when decode, map or the words
  // stage has room or the words stage's level is taken; while they are forced on, when decode and map are
  // empty and the words stage is empty or its level is taken. take comes last from the issue stage, so
  // the load is written as a term of registers alone and a term with take, which keeps take one gate
  // from the decode and queue selects.
  logic load_decode_now;
  logic load_decode_on_take;

  assign load_decode_now = head_valid_q && (gates_on_q ? (!decode_valid_q && !map_valid_q && !words_valid_q)
                                                       : (!decode_valid_q || !map_valid_q || !words_valid_q));
  assign load_decode_on_take = head_valid_q && (!gates_on_q || (!decode_valid_q && !map_valid_q));

  assign load_words = gates_on_q ? map_valid_q : load_words_gated;
  assign load_map = gates_on_q ? decode_valid_q : load_map_gated;
  assign load_decode = load_decode_now || (take && load_decode_on_take);
  assign hold_words = gates_on_q && !map_valid_q;

  // Queue moves. A request only comes while at most the head is held, so its level 0 goes to the head
  // when the head is empty or leaves, and to the second entry otherwise. The entries take the port on
  // ready rather than on accept, which keeps req_valid off the wide selects; without a request they
  // only take it into entries that stay empty.
  logic       head_stays;
  logic [1:0] held;
  logic [2:0] entries;

  assign head_stays = head_valid_q && !load_decode;
  assign held = 2'(head_valid_q) + 2'(second_valid_q) + 2'(third_valid_q);
  assign entries = 3'(held) - 3'(load_decode) + (accept ? 3'd2 : 3'd0);

  // The queue's gate opens whenever an entry may load: on ready, or while a level waits at the head, of
  // which load_decode is a part. req_valid and take arrive late, and a gate's clock pin stands well ahead
  // of its registers in the tree, so either would miss the gate's setup; the entries keep their contents
  // through their own selects, and ignore the port without a request.
  assign queue_load = head_valid_q || (ready_q && rst_n);
  assign head_from_port = ready_q && !head_stays;
  assign head_from_next = load_decode && !ready_q;
  assign second_from_level1 = ready_q && !head_stays;
  assign second_from_level0 = ready_q && head_stays;
  assign second_from_third = load_decode && !ready_q;
  assign third_from_level1 = ready_q && head_stays;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_q <= 1'b1;
      head_valid_q <= 1'b0;
      second_valid_q <= 1'b0;
      third_valid_q <= 1'b0;
      decode_valid_q <= 1'b0;
      map_valid_q <= 1'b0;
      words_valid_q <= 1'b0;
      gates_on_q <= 1'b0;
    end else begin
      // With the gates forced on, decode's next level is load_decode and map's is decode's
      ready_q <= gates_on_q ? (entries == 3'd0 && !load_decode && !decode_valid_q) : (entries <= 3'd1);
      head_valid_q <= (entries >= 3'd1);
      second_valid_q <= (entries >= 3'd2);
      third_valid_q <= (entries >= 3'd3);
      decode_valid_q <= load_decode || (decode_valid_q && !load_map);
      map_valid_q <= load_map || (map_valid_q && !load_words);
      words_valid_q <= load_words || (words_valid_q && !take);
      gates_on_q <= ring_gates_on && (gates_on_q || (!head_valid_q && !decode_valid_q && !map_valid_q));
    end
  end

  assign words_valid = words_valid_q;
  assign gates_on = gates_on_q;

endmodule
