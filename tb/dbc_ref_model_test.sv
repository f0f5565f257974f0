module dbc_ref_model_test;
  import dbc_ref_model_pkg::*;

  dbc_ref_model model;
  int           failures;
  longint       beat_number;

  // BEAT HELPERS

  function void state(bit [255:0] block, bit order_independent);
    void'(model.beat({3'b000, order_independent, CODE_STATE}, block[127:0], beat_number++));
    void'(model.beat({3'b000, 1'b0, CODE_STATE}, block[255:128], beat_number++));
  endfunction

  function beat_kind_t draw(bit [23:0] id, bit [31:0] first_index, bit [15:0] index_count,
                            bit [31:0] first_instance, bit [15:0] instance_count);
    return model.beat({4'h0, CODE_DRAW},
                      {8'h00, id, instance_count, first_instance, index_count, first_index},
                      beat_number++);
  endfunction

  function void flush();
    void'(model.beat({4'h0, CODE_FLUSH}, '0, beat_number++));
  endfunction

  // CHECK HELPERS

  function void expect_true(bit condition, string what);
    if (!condition) begin
      $display("MODEL TEST FAIL %s", what);
      failures++;
    end
  endfunction

  // next closed batch in close order
  function void expect_closed(close_cause_t cause, bit [23:0] first_id, int draw_total,
                              bit [23:0] closer_id, string what);
    dbc_batch batch;
    if (model.closed.size() == 0) begin
      $display("MODEL TEST FAIL %s: nothing closed", what);
      failures++;
      return;
    end
    batch = model.closed.pop_front();
    if (batch.cause != cause || batch.draws[0].draw_id != first_id ||
        batch.draws.size() != draw_total ||
        (closer_id != 0 && (batch.closer == null || batch.closer.draw_id != closer_id))) begin
      $display("MODEL TEST FAIL %s: got %s", what, batch.describe());
      failures++;
    end
  endfunction

  function void expect_nothing_closed(string what);
    if (model.closed.size() != 0) begin
      $display("MODEL TEST FAIL %s: %s closed", what, model.closed[0].describe());
      failures++;
      model.closed.delete();
    end
  endfunction

  // SCENARIOS

  initial begin
    dbc_batch  seen;
    dbc_batch  found;
    string     problem;
    bit [255:0] block_a;
    bit [255:0] block_b;

    failures = 0;
    beat_number = 0;
    block_a = {128'h1111_2222_3333_4444_5555_6666_7777_8888, 128'h0123_4567_89AB_CDEF_0F1E_2D3C_4B5A_6978};
    block_b = ~block_a;
    model = new(4);

    // draw before any state, split packet, unknown code
    expect_true(draw(24'h000001, 0, 1, 0, 1) == BEAT_DRAW_DROPPED, "draw without state dropped");
    void'(model.beat(8'h0C, '0, beat_number++));
    void'(model.beat(8'h11, block_a[127:0], beat_number++));
    expect_true(model.beat(8'h02, block_a[255:128], beat_number++) == BEAT_STATE_HIGH,
                "draw code taken as second half");
    expect_true(model.status == 4'b1101 && model.unknown_count == 1 && model.nostate_count == 1,
                "status after errors");
    expect_true(model.current_state == model.find_state(block_a, 1), "split state is current");
    flush();
    expect_nothing_closed("flush of empty window");

    // review R1: no-fit close and order close from one draw
    model.reset();
    state(block_a, 1);
    void'(draw(24'h0000A1, 0, 4000, 0, 1));
    state(block_b, 0);
    void'(draw(24'h0000B1, 32'h1000_0000, 10, 0, 1));
    state(block_a, 1);
    void'(draw(24'h0000A2, 4000, 200, 0, 1));
    expect_closed(CLOSE_NO_FIT, 24'h0000A1, 1, 24'h0000A2, "R1 first close");
    expect_closed(CLOSE_ORDER, 24'h0000B1, 1, 24'h0000A2, "R1 second close");
    expect_true(model.open_count() == 1, "R1 leaves one open");

    // index merges to exactly 4,096, then instance merge on a fresh entry
    model.reset();
    state(block_a, 0);
    void'(draw(24'h000010, 32'hFFFF_F800, 2048, 7, 3));
    void'(draw(24'h000011, 32'h0000_0000, 2047, 7, 3));
    expect_nothing_closed("4,095 stays open");
    void'(draw(24'h000012, 32'h0000_07FF, 1, 7, 3));
    expect_closed(CLOSE_FULL, 24'h000010, 3, 24'h000012, "exactly 4,096 with wrapped end");
    void'(draw(24'h000020, 100, 5, 0, 4000));
    void'(draw(24'h000021, 100, 5, 4000, 96));
    expect_closed(CLOSE_FULL, 24'h000020, 2, 24'h000021, "instance merge to 4,096");

    // an opening draw of 4,096 stays open, a zero count joins and closes it
    model.reset();
    state(block_a, 0);
    void'(draw(24'h000030, 0, 4096, 0, 1));
    expect_nothing_closed("4,096 opening draw stays open");
    void'(draw(24'h000031, 4096, 0, 0, 1));
    expect_closed(CLOSE_FULL, 24'h000030, 2, 24'h000031, "zero count joins at 4,096");

    // merge-kind lock: an instance abutment is refused after an index merge
    model.reset();
    state(block_a, 0);
    void'(draw(24'h000040, 0, 10, 0, 1));
    void'(draw(24'h000041, 10, 10, 0, 1));
    void'(draw(24'h000042, 0, 20, 1, 1));
    expect_closed(CLOSE_ORDER, 24'h000040, 2, 24'h000042, "kind lock");

    // both axes abut with zero counts: index is taken
    model.reset();
    state(block_a, 0);
    void'(draw(24'h000050, 5, 0, 9, 0));
    void'(draw(24'h000051, 5, 0, 9, 0));
    expect_true(model.window[0].kind == KIND_INDEX && model.window[0].draws.size() == 2,
                "index axis preferred");

    // order-independent joins an older entry, a full window closes the oldest
    model.reset();
    state(block_a, 1);
    void'(draw(24'h000060, 0, 10, 0, 1));
    void'(draw(24'h000061, 100, 10, 0, 1));
    void'(draw(24'h000062, 200, 10, 0, 1));
    void'(draw(24'h000063, 10, 10, 0, 1));
    expect_true(model.window[0].draws.size() == 2, "join to older entry");
    void'(draw(24'h000064, 300, 10, 0, 1));
    expect_nothing_closed("window exactly full");
    void'(draw(24'h000065, 400, 10, 0, 1));
    expect_closed(CLOSE_WINDOW, 24'h000060, 2, 24'h000065, "window full");

    // order-dependent joins the youngest only
    model.reset();
    state(block_b, 0);
    void'(draw(24'h000070, 0, 10, 0, 1));
    void'(draw(24'h000071, 100, 10, 0, 1));
    expect_closed(CLOSE_ORDER, 24'h000070, 1, 24'h000071, "order close");
    void'(draw(24'h000072, 10, 10, 0, 1));
    expect_closed(CLOSE_ORDER, 24'h000071, 1, 24'h000072, "no join to a closed entry");

    // same block with both flags is two states
    model.reset();
    state(block_a, 1);
    void'(draw(24'h000080, 0, 10, 0, 1));
    state(block_a, 0);
    void'(draw(24'h000081, 10, 10, 0, 1));
    expect_true(model.open_count() == 2, "flag splits states");
    state(block_a, 0);
    void'(draw(24'h000082, 20, 10, 0, 1));
    expect_true(model.open_count() == 2 && model.window[1].draws.size() == 2,
                "repeated state packet merges");
    flush();
    expect_closed(CLOSE_FLUSH, 24'h000080, 1, 0, "flush oldest first");
    expect_closed(CLOSE_FLUSH, 24'h000081, 2, 0, "flush second");

    // aged batches: the 64th draw after the first still joins, the next opens
    model.reset();
    model.window_depth = 8;
    state(block_b, 0);
    void'(draw(24'h0000C0, 1000, 1, 0, 1));
    for (int i = 1; i <= AGE_LIMIT; i++) void'(draw(24'h000100 + 24'(i), 1000 + i, 1, 0, 1));
    expect_true(model.open_count() == 1 && model.window[0].draws.size() == AGE_LIMIT + 1 &&
                model.window[0].aged, "aged after its 64th draw");
    void'(draw(24'h0000C1, 1000 + AGE_LIMIT + 1, 1, 0, 1));
    expect_true(model.closed.size() == 1 && model.closed[0].aged && model.closed[0].close_serial >= 0,
                "aged order-dependent batch keeps its place in close order");
    expect_closed(CLOSE_ORDER, 24'h0000C0, AGE_LIMIT + 1, 24'h0000C1, "abutting an aged batch opens");

    // an aged order-independent batch takes no draw and leaves by a resource close
    model.reset();
    state(block_a, 1);
    void'(draw(24'h0000D0, 0, 10, 0, 1));
    state(block_b, 1);
    void'(draw(24'h0000E0, 5000, 1, 0, 1));
    for (int i = 1; i <= AGE_LIMIT; i++) void'(draw(24'h000200 + 24'(i), 5000 + i, 1, 0, 1));
    expect_true(model.open_count() == 2 && model.window[0].aged && model.window[1].aged &&
                model.window[1].draws.size() == AGE_LIMIT + 1, "both batches aged");
    state(block_a, 1);
    void'(draw(24'h0000D1, 10, 5, 0, 1));
    expect_nothing_closed("draw beside aged batches");
    expect_true(model.open_count() == 3 && model.window[0].draws.size() == 1 && !model.window[2].aged,
                "no join to an aged batch");
    seen = new();
    seen.order_independent = 1;
    seen.kind = KIND_NONE;
    seen.first_index = 0;
    seen.index_count = 10;
    seen.first_instance = 0;
    seen.instance_count = 1;
    expect_true(model.find_resource_close(seen) == 0, "aged batch is the oldest open");
    void'(model.take_resource_close(0));
    expect_closed(CLOSE_RESOURCE, 24'h0000D0, 1, 0, "resource close of the aged batch");
    flush();
    expect_true(model.closed.size() == 2 && model.closed[0].close_serial < 0 && model.closed[1].close_serial >= 0,
                "flush gives close serials to young batches only");
    expect_closed(CLOSE_FLUSH, 24'h0000E0, AGE_LIMIT + 1, 0, "flush of the aged batch");
    expect_closed(CLOSE_FLUSH, 24'h0000D1, 1, 0, "flush of the young batch");
    model.window_depth = 4;

    // a resource close seen after a draw that the model let join the batch
    model.reset();
    state(block_a, 1);
    void'(draw(24'h0000F0, 0, 4000, 0, 1));
    void'(draw(24'h0000F1, 9000, 10, 0, 1));
    void'(draw(24'h0000F2, 4000, 96, 0, 1));
    expect_true(model.closed.size() == 1 && model.closed[0].cause == CLOSE_FULL, "join fills the oldest batch");
    seen = new();
    seen.order_independent = 1;
    seen.kind = KIND_NONE;
    seen.first_index = 0;
    seen.index_count = 4000;
    seen.first_instance = 0;
    seen.instance_count = 1;
    expect_true(model.find_resource_close(seen) < 0, "earlier form is not an open batch");
    expect_true(model.rewind_to_close(seen) == 0 && model.window[0].draws.size() == 1 && model.closed.size() == 0,
                "window back before the join");
    void'(model.take_resource_close(0));
    expect_closed(CLOSE_RESOURCE, 24'h0000F0, 1, 0, "resource close before the join");
    expect_true(model.open_count() == 2 && model.window[1].draws[0].draw_id == 24'h0000F2 &&
                model.draws[2].batch == model.window[1] && model.rewinds == 1,
                "joining draw applied again opens a batch");
    void'(draw(24'h0000F3, 9010, 5, 0, 1));
    expect_true(model.window[0].draws.size() == 2, "later draws join as before");

    // a resource close found late, after a batch closed since was issued
    model.reset();
    state(block_a, 1);
    void'(draw(24'h000110, 0, 4000, 0, 1));
    state(block_b, 0);
    void'(draw(24'h000120, 32'h1000_0000, 10, 0, 1));
    state(block_a, 1);
    void'(draw(24'h000111, 4000, 96, 0, 1));
    state(block_b, 0);
    void'(draw(24'h000121, 32'h2000_0000, 10, 0, 1));
    expect_closed(CLOSE_FULL, 24'h000110, 2, 24'h000111, "the late draw fills the oldest batch");
    found = model.closed.pop_front();
    expect_true(found.cause == CLOSE_ORDER && model.issue(found, {6'd0, 2'd0, 8'd0}, 0) == "",
                "order-dependent batch issued before the resource close is seen");
    model.closed.push_front(model.draws[0].batch);
    seen = new();
    seen.order_independent = 1;
    seen.kind = KIND_NONE;
    seen.first_index = 0;
    seen.index_count = 4000;
    seen.first_instance = 0;
    seen.instance_count = 1;
    expect_true(model.rewind_to_close(seen) == 0, "rewind past an issued batch");
    void'(model.take_resource_close(0));
    expect_true(model.replay_problem == "" && found.port == 0 && found.cause == CLOSE_ORDER &&
                found.closer.draw_id == 24'h000111, "the issued batch closes again, by the late draw");
    expect_true(model.open_count() == 2 && model.window[0].draws[0].draw_id == 24'h000111 &&
                model.window[1] == model.draws[3].opened && model.draws[3].batch == model.window[1],
                "later batches keep their objects");
    expect_closed(CLOSE_RESOURCE, 24'h000110, 1, 0, "resource close before the late draw");
    expect_nothing_closed("the issued batch is not closed twice");

    // a replay that would rebuild an issued batch differently
    model.reset();
    state(block_a, 1);
    void'(draw(24'h000130, 0, 4000, 0, 1));
    void'(draw(24'h000131, 4000, 50, 0, 1));
    void'(draw(24'h000132, 4050, 46, 0, 1));
    void'(draw(24'h000133, 4096, 10, 0, 1));
    expect_closed(CLOSE_FULL, 24'h000130, 3, 24'h000132, "three draws fill the batch");
    found = model.window[0];
    expect_true(model.issue(found, {6'd0, 2'd1, 8'd1}, 1) == "", "the next batch issued");
    model.window.delete();
    model.closed.push_back(model.draws[0].batch);
    expect_true(model.rewind_to_close(seen) == 0, "rewind to the first draw");
    void'(model.take_resource_close(0));
    expect_true(model.replay_problem != "", "replay that moves a draw of an issued batch is refused");

    // a resource close seen behind an older one still to come
    model.reset();
    state(block_a, 1);
    void'(draw(24'h000140, 0, 10, 0, 1));
    void'(draw(24'h000141, 100, 10, 0, 1));
    void'(draw(24'h000142, 200, 10, 0, 1));
    found = model.take_resource_close(1);
    expect_true(found.draws[0].draw_id == 24'h000141 && model.open_count() == 1, "both older batches taken");
    expect_closed(CLOSE_RESOURCE, 24'h000140, 1, 0, "the oldest first");
    expect_closed(CLOSE_RESOURCE, 24'h000141, 1, 0, "then the one seen");

    // decomposition after prediction is given up
    model.reset();
    state(block_a, 1);
    void'(draw(24'h000090, 0, 10, 0, 1));
    void'(draw(24'h000091, 500, 10, 0, 1));
    model.drop_to_invariants();
    void'(draw(24'h000092, 10, 30, 0, 1));
    seen = new();
    seen.state = model.find_state(block_a, 1);
    seen.kind = KIND_INDEX;
    seen.first_index = 0;
    seen.index_count = 40;
    seen.first_instance = 0;
    seen.instance_count = 1;
    found = model.decompose(seen);
    expect_true(found != null && found.draws.size() == 2 && found.draws[1].draw_id == 24'h000092,
                "decompose index chain");
    expect_true(model.unassigned.size() == 1, "one draw left");

    // tags and completions
    problem = model.issue(found, {6'd0, 2'd1, 8'd7}, 1);
    expect_true(problem == "", "first generation 0");
    expect_true(!model.completion_valid(2, {6'd0, 2'd1, 8'd7}), "wrong port");
    expect_true(!model.completion_valid(1, {6'd1, 2'd1, 8'd7}), "old generation");
    expect_true(model.completion(1, {6'd0, 2'd1, 8'd7}, 10) == found, "valid completion");
    expect_true(model.completion(1, {6'd0, 2'd1, 8'd7}, 11) == null && model.stray_count == 1,
                "duplicate is stray");
    seen = new();
    problem = model.issue(seen, {6'd0, 2'd0, 8'd7}, 0);
    expect_true(problem != "", "generation must count up");

    if (failures == 0) $display("MODEL TEST PASS");
    else $display("MODEL TEST FAIL %0d", failures);
    $finish;
  end

endmodule
