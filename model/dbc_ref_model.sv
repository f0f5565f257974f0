package dbc_ref_model_pkg;

  // BEAT CODES
  localparam bit [3:0] CODE_STATE = 4'h1;
  localparam bit [3:0] CODE_DRAW  = 4'h2;
  localparam bit [3:0] CODE_FLUSH = 4'h3;

  // LIMITS
  localparam int MAX_MERGED_COUNT = 4096;
  localparam int AGE_LIMIT        = 64;     // draws after its first before a batch is aged
  localparam int PORT_COUNT       = 4;
  localparam int BATCH_NUMBERS    = 256;
  localparam int COUNTER_MAX      = 16'hFFFF;

  // MERGE KINDS
  localparam bit [1:0] KIND_NONE     = 2'd0;
  localparam bit [1:0] KIND_INDEX    = 2'd1;
  localparam bit [1:0] KIND_INSTANCE = 2'd2;

  // STATUS BITS
  localparam int STATUS_UNKNOWN = 0;
  localparam int STATUS_STRAY   = 1;
  localparam int STATUS_NOSTATE = 2;
  localparam int STATUS_SPLIT   = 3;

  typedef enum int {
    BEAT_STATE_LOW,
    BEAT_STATE_HIGH,
    BEAT_DRAW,
    BEAT_DRAW_DROPPED,
    BEAT_FLUSH,
    BEAT_UNKNOWN
  } beat_kind_t;

  typedef enum int {
    CLOSE_OPEN,
    CLOSE_FULL,      // rule 1, merged count reached 4,096
    CLOSE_NO_FIT,    // rule 2a
    CLOSE_ORDER,     // rule 2b
    CLOSE_WINDOW,    // rule 2c
    CLOSE_FLUSH,
    CLOSE_TIMEOUT,
    CLOSE_RESOURCE
  } close_cause_t;

  typedef enum int {
    NUMBER_FREE,
    NUMBER_ISSUED,
    NUMBER_COMPLETE
  } number_state_t;

  typedef class dbc_batch;

  // PSEUDO-RANDOM SOURCE

  // xorshift64* keeps the stimulus independent of the simulator's own generator,
  // so a seed gives the same run in every simulator.
  class dbc_random;
    local bit [63:0] value;

    function new(longint unsigned seed);
      value = seed ^ 64'h9E37_79B9_7F4A_7C15;
      if (value == 0) value = 1;
    endfunction

    function bit [63:0] next64();
      value ^= value >> 12;
      value ^= value << 25;
      value ^= value >> 27;
      return value * 64'h2545_F491_4F6C_DD1D;
    endfunction

    function bit [31:0] word();
      bit [63:0] full;
      full = next64();
      return full[63:32];
    endfunction

    // inclusive on both ends
    function int range(int low, int high);
      bit [31:0] span;
      if (high <= low) return low;
      span = high - low + 1;
      return low + int'(word() % span);
    endfunction

    function bit chance(int numerator, int denominator);
      return range(0, denominator - 1) < numerator;
    endfunction

    function bit [127:0] wide();
      return {word(), word(), word(), word()};
    endfunction
  endclass

  // DRAW
  class dbc_draw;
    int          position;
    longint      accept_cycle;
    bit [23:0]   draw_id;
    bit [31:0]   first_index;
    bit [15:0]   index_count;
    bit [31:0]   index_end;
    bit [31:0]   first_instance;
    bit [15:0]   instance_count;
    bit [31:0]   instance_end;
    int          state;
    dbc_batch    batch;
    dbc_batch    opened;        // the batch it opened, kept through a replay
    bit          retired;

    function string describe();
      return $sformatf("draw #%0d id %06h state %0d index %08h+%0d instance %08h+%0d",
                       position, draw_id, state, first_index, index_count,
                       first_instance, instance_count);
    endfunction
  endclass

  // BATCH
  class dbc_batch;
    int           serial;
    int           state;
    bit           order_independent;
    bit [1:0]     kind;
    bit [31:0]    first_index;
    bit [31:0]    index_end;
    int           index_count;
    bit [31:0]    first_instance;
    bit [31:0]    instance_end;
    int           instance_count;
    dbc_draw      draws[$];
    close_cause_t cause = CLOSE_OPEN;
    int           close_serial = -1;
    dbc_draw      closer;
    bit           predicted;
    bit           aged;
    bit           seen_closed;    // taken from the window at its descriptor
    bit           exposed;        // oldest open batch while a resource was low

    // issue, as seen at the port
    int           port = -1;
    bit [15:0]    tag;
    bit           state_beats;
    longint       last_beat_cycle;
    bit           completed;
    longint       complete_cycle;
    int           unretired;

    function string describe();
      string text;
      text = $sformatf("state %0d%s kind %0d index %08h+%0d instance %08h+%0d draws",
                       state, order_independent ? " (oi)" : "", kind, first_index, index_count,
                       first_instance, instance_count);
      foreach (draws[i]) text = {text, $sformatf(" %06h", draws[i].draw_id)};
      if (aged) text = {text, ", aged"};
      if (exposed) text = {text, ", oldest with a resource low"};
      if (cause != CLOSE_OPEN) text = {text, $sformatf(", closed by %s", cause.name())};
      if (closer != null) text = {text, $sformatf(" at draw %06h", closer.draw_id)};
      return text;
    endfunction

    // everything that the descriptor beat carries
    function bit same_fields(dbc_batch other);
      return order_independent == other.order_independent && kind == other.kind &&
             first_index == other.first_index && index_count == other.index_count &&
             first_instance == other.first_instance && instance_count == other.instance_count;
    endfunction

    // the descriptor fields after the first `total` draws
    function bit earlier_form(int total, dbc_batch other);
      bit [1:0] form_kind;
      int       form_index;
      int       form_instance;
      form_kind = total == 1 ? KIND_NONE : kind;
      form_index = int'(draws[0].index_count);
      form_instance = int'(draws[0].instance_count);
      for (int i = 1; i < total; i++) begin
        if (kind == KIND_INDEX) form_index += int'(draws[i].index_count);
        else form_instance += int'(draws[i].instance_count);
      end
      return order_independent == other.order_independent && form_kind == other.kind &&
             first_index == other.first_index && form_index == other.index_count &&
             first_instance == other.first_instance && form_instance == other.instance_count;
    endfunction

    // what a port sees of the batch, and which draws it holds
    function string content();
      string text;
      text = $sformatf("%0d %0d %08h %0d %08h %0d", state, kind, first_index, index_count, first_instance,
                       instance_count);
      foreach (draws[i]) text = {text, $sformatf(" %0d", draws[i].position)};
      return text;
    endfunction

    function bit same_content(dbc_batch other);
      return state == other.state && kind == other.kind &&
             first_index == other.first_index && index_count == other.index_count &&
             first_instance == other.first_instance && instance_count == other.instance_count;
    endfunction
  endclass

  // SAVED POINT

  // The window as it stood before one draw or one close of every open batch.
  // Joins only append draws, so a draw count restores each list.
  class dbc_point;
    dbc_draw      draw;           // null for a FLUSH or timeout
    close_cause_t cause;
    dbc_batch     window[$];
    dbc_batch     closed[$];
    bit [1:0]     kind[$];
    bit [31:0]    index_end[$];
    int           index_count[$];
    bit [31:0]    instance_end[$];
    int           instance_count[$];
    int           draw_total[$];
    bit           aged[$];
    int           close_total;
  endclass

  // REFERENCE MODEL
  class dbc_ref_model;
    int  window_depth = 32;
    bit  exact = 1;
    int  retire_slack = 4;     // reports that may sit between the sequence table and ret_data

    // state table, identity is block plus flag
    bit [255:0] state_block[$];
    bit         state_order_independent[$];
    int         state_lookup[bit [256:0]];

    // beat decode
    bit         low_half_pending;
    bit [127:0] low_half;
    bit         low_half_order_independent;
    int         current_state;

    // counters and status
    int         unknown_count;
    int         nostate_count;
    int         stray_count;
    bit [31:0]  draw_count;
    bit [31:0]  batch_count;
    bit [3:0]   status;

    // draws in API order since reset
    dbc_draw    draws[$];
    dbc_draw    unassigned[$];
    int         retire_next;

    // window, oldest first
    dbc_batch   window[$];
    dbc_batch   closed[$];
    int         open_serial;
    int         close_serial;
    int         close_total;    // every close, aged and resource closes included

    // ports and batch numbers
    int            port_state[PORT_COUNT];
    number_state_t number_state[BATCH_NUMBERS];
    bit            number_used[BATCH_NUMBERS];
    bit [5:0]      number_generation[BATCH_NUMBERS];
    dbc_batch      number_batch[BATCH_NUMBERS];

    bit  aged_leave = 0;       // aged batches close at once, for a stimulus planner

    // Saved points for a resource close found late. The resource lane can
    // hold a batch for many cycles, so the points reach well back.
    bit        keep_points = 1;
    int        point_limit = 256;
    dbc_point  points[$];
    int        replay_from = -1;
    int        rewinds;
    dbc_batch  replay_issued[$];   // batches already issued that a replay must rebuild unchanged
    string     replay_content[$];
    string     replay_problem;

    function new(int depth = 32);
      window_depth = depth;
      reset();
    endfunction

    // Core reset: everything but the state table, which only names identities.
    function void reset();
      low_half_pending = 0;
      current_state = -1;
      unknown_count = 0;
      nostate_count = 0;
      stray_count = 0;
      draw_count = 0;
      batch_count = 0;
      status = 0;
      draws.delete();
      unassigned.delete();
      retire_next = 0;
      window.delete();
      closed.delete();
      open_serial = 0;
      close_serial = 0;
      close_total = 0;
      points.delete();
      replay_from = -1;
      replay_issued.delete();
      replay_content.delete();
      replay_problem = "";
      foreach (port_state[p]) port_state[p] = -1;
      for (int n = 0; n < BATCH_NUMBERS; n++) begin
        number_state[n] = NUMBER_FREE;
        number_used[n] = 0;
        number_generation[n] = 0;
        number_batch[n] = null;
      end
    endfunction

    // STATE TABLE

    function int state_id(bit [255:0] block, bit order_independent);
      bit [256:0] key;
      key = {order_independent, block};
      if (!state_lookup.exists(key)) begin
        state_lookup[key] = state_block.size();
        state_block.push_back(block);
        state_order_independent.push_back(order_independent);
      end
      return state_lookup[key];
    endfunction

    function int find_state(bit [255:0] block, bit order_independent);
      bit [256:0] key;
      key = {order_independent, block};
      return state_lookup.exists(key) ? state_lookup[key] : -1;
    endfunction

    // BEATS

    function beat_kind_t beat(bit [7:0] beat_type, bit [127:0] data, longint cycle);
      bit [3:0] code;
      dbc_draw  draw;

      code = beat_type[3:0];

      // second half of a STATE packet, whatever its code
      if (low_half_pending) begin
        low_half_pending = 0;
        if (code != CODE_STATE) status[STATUS_SPLIT] = 1;
        current_state = state_id({data, low_half}, low_half_order_independent);
        return BEAT_STATE_HIGH;
      end

      case (code)
        CODE_STATE: begin
          low_half_pending = 1;
          low_half = data;
          low_half_order_independent = beat_type[4];
          return BEAT_STATE_LOW;
        end

        CODE_DRAW: begin
          if (current_state < 0) begin
            if (nostate_count < COUNTER_MAX) nostate_count++;
            status[STATUS_NOSTATE] = 1;
            return BEAT_DRAW_DROPPED;
          end
          draw = new();
          draw.position = draws.size();
          draw.accept_cycle = cycle;
          draw.first_index = data[31:0];
          draw.index_count = data[47:32];
          draw.first_instance = data[79:48];
          draw.instance_count = data[95:80];
          draw.draw_id = data[119:96];
          draw.index_end = draw.first_index + 32'(draw.index_count);
          draw.instance_end = draw.first_instance + 32'(draw.instance_count);
          draw.state = current_state;
          draws.push_back(draw);
          draw_count++;
          if (exact) begin
            save_point(draw, CLOSE_OPEN);
            process_draw(draw);
          end else begin
            unassigned.push_back(draw);
          end
          return BEAT_DRAW;
        end

        CODE_FLUSH: begin
          close_all(CLOSE_FLUSH);
          return BEAT_FLUSH;
        end

        default: begin
          if (unknown_count < COUNTER_MAX) unknown_count++;
          status[STATUS_UNKNOWN] = 1;
          return BEAT_UNKNOWN;
        end
      endcase
    endfunction

    // MERGE AND CLOSE RULES

    // 0 for no abutment, else the abutting axis, index where both hold
    function bit [1:0] abuts(dbc_batch entry, dbc_draw draw);
      bit by_index;
      bit by_instance;
      by_index = entry.kind != KIND_INSTANCE &&
                 draw.first_index == entry.index_end &&
                 draw.first_instance == entry.first_instance &&
                 int'(draw.instance_count) == entry.instance_count;
      by_instance = entry.kind != KIND_INDEX &&
                    draw.first_instance == entry.instance_end &&
                    draw.first_index == entry.first_index &&
                    int'(draw.index_count) == entry.index_count;
      if (by_index) return KIND_INDEX;
      if (by_instance) return KIND_INSTANCE;
      return KIND_NONE;
    endfunction

    function int merged_count(dbc_batch entry, dbc_draw draw, bit [1:0] axis);
      if (axis == KIND_INDEX) return entry.index_count + int'(draw.index_count);
      return entry.instance_count + int'(draw.instance_count);
    endfunction

    function void process_draw(dbc_draw draw);
      bit       order_independent;
      int       youngest;
      int       join_position;
      bit [1:0] join_axis;
      int       no_fit_position;
      bit [1:0] axis;
      dbc_batch entry;
      dbc_batch no_fit_entry;
      dbc_batch order_entry;

      order_independent = state_order_independent[draw.state];
      youngest = window.size() - 1;
      join_position = -1;
      join_axis = KIND_NONE;
      no_fit_position = -1;

      // candidates, youngest first
      for (int i = youngest; i >= 0; i--) begin
        entry = window[i];
        if (entry.aged) continue;
        if (entry.state != draw.state) continue;
        if (!order_independent && i != youngest) continue;
        axis = abuts(entry, draw);
        if (axis == KIND_NONE) continue;
        if (merged_count(entry, draw, axis) <= MAX_MERGED_COUNT) begin
          if (join_position < 0) begin
            join_position = i;
            join_axis = axis;
          end
        end else if (no_fit_position < 0) begin
          no_fit_position = i;
        end
      end

      // rule 1
      if (join_position >= 0) begin
        entry = window[join_position];
        if (join_axis == KIND_INDEX) begin
          entry.index_count += int'(draw.index_count);
          entry.index_end = draw.index_end;
        end else begin
          entry.instance_count += int'(draw.instance_count);
          entry.instance_end = draw.instance_end;
        end
        entry.kind = join_axis;
        entry.draws.push_back(draw);
        draw.batch = entry;
        if ((join_axis == KIND_INDEX ? entry.index_count : entry.instance_count) == MAX_MERGED_COUNT)
          close(entry, CLOSE_FULL, draw);
        mark_aged(draw.position);
        if (aged_leave) leave_aged();
        return;
      end

      // rule 2
      no_fit_entry = no_fit_position >= 0 ? window[no_fit_position] : null;
      order_entry = null;
      if (youngest >= 0 && !state_order_independent[window[youngest].state])
        order_entry = window[youngest];
      if (no_fit_entry != null) close(no_fit_entry, CLOSE_NO_FIT, draw);
      if (order_entry != null && order_entry != no_fit_entry) close(order_entry, CLOSE_ORDER, draw);
      if (window.size() >= window_depth) close(window[0], CLOSE_WINDOW, draw);

      // a replayed draw opens the same batch object again, so issued batches keep their identity
      if (draw.opened != null) begin
        entry = draw.opened;
        entry.draws.delete();
        entry.cause = CLOSE_OPEN;
        entry.closer = null;
        entry.aged = 0;
        if (entry.port < 0) entry.close_serial = -1;
      end else begin
        entry = new();
        entry.serial = open_serial++;
        draw.opened = entry;
      end
      entry.state = draw.state;
      entry.order_independent = order_independent;
      entry.kind = KIND_NONE;
      entry.first_index = draw.first_index;
      entry.index_end = draw.index_end;
      entry.index_count = int'(draw.index_count);
      entry.first_instance = draw.first_instance;
      entry.instance_end = draw.instance_end;
      entry.instance_count = int'(draw.instance_count);
      entry.predicted = 1;
      entry.draws.push_back(draw);
      draw.batch = entry;
      window.push_back(entry);
      mark_aged(draw.position);
      if (aged_leave) leave_aged();
    endfunction

    // AGED BATCHES

    // A batch is aged once AGE_LIMIT draws have followed its first, counted
    // up to and including the draw at position `last`.
    function void mark_aged(int last);
      foreach (window[i]) begin
        if (last - window[i].draws[0].position >= AGE_LIMIT) window[i].aged = 1;
      end
    endfunction

    function int aged_count();
      int count;
      count = 0;
      foreach (window[i]) if (window[i].aged) count++;
      return count;
    endfunction

    function int young_count();
      return window.size() - aged_count();
    endfunction

    // The planner takes aged batches out at once, as the design does with
    // its close queue empty.
    function void leave_aged();
      while (window.size() > 0 && window[0].aged) close(window[0], CLOSE_RESOURCE, null);
    endfunction

    function void close(dbc_batch entry, close_cause_t cause, dbc_draw closer);
      foreach (window[i]) begin
        if (window[i] == entry) begin
          window.delete(i);
          break;
        end
      end
      entry.cause = cause;
      entry.closer = closer;
      close_total++;

      // a batch issued before a replay keeps its place and is not issued again
      if (entry.port >= 0) return;

      // The block may already have put an aged order-independent batch in
      // its resource lane, so its place in close order is not known. An
      // order-dependent batch is closed for resources only as the one open
      // batch with the draw lane empty, which leaves its place unchanged.
      entry.close_serial = -1;
      if (!entry.aged || !entry.order_independent) entry.close_serial = close_serial++;
      closed.push_back(entry);
    endfunction

    // FLUSH and idle timeout, oldest first
    function void close_all(close_cause_t cause);
      if (exact) save_point(null, cause);
      while (window.size() > 0) close(window[0], cause, null);
    endfunction

    function void close_oldest(close_cause_t cause);
      if (window.size() > 0) close(window[0], cause, null);
    endfunction

    function int open_count();
      return window.size();
    endfunction

    // A resource close comes at a cycle that the bench cannot predict, so it
    // is found from the descriptor beat. Returns the age rank of the open
    // batch with these fields, or -1 when a closed batch has them or none.
    function int find_resource_close(dbc_batch seen);
      foreach (closed[i]) begin
        if (closed[i].same_fields(seen)) return -1;
      end
      foreach (window[i]) begin
        if (window[i].same_fields(seen)) return i;
      end
      return -1;
    endfunction

    // Resource closes take the oldest open batch, so the batches older than
    // the one seen were closed before it, and their descriptors are still to
    // come on other ports. Every batch up to `rank` is taken.
    function dbc_batch take_resource_close(int rank);
      dbc_batch entry;
      for (int i = 0; i <= rank; i++) begin
        entry = window.pop_front();
        entry.cause = CLOSE_RESOURCE;
        entry.closer = null;
        entry.close_serial = -1;
        entry.seen_closed = 1;
        close_total++;
        closed.push_back(entry);
      end
      if (replay_from >= 0) replay();
      return entry;
    endfunction

    // SAVED POINTS AND REPLAY

    function void save_point(dbc_draw draw, close_cause_t cause);
      dbc_point point;
      if (!keep_points) return;
      point = new();
      point.draw = draw;
      point.cause = cause;
      foreach (window[i]) begin
        point.window.push_back(window[i]);
        point.kind.push_back(window[i].kind);
        point.index_end.push_back(window[i].index_end);
        point.index_count.push_back(window[i].index_count);
        point.instance_end.push_back(window[i].instance_end);
        point.instance_count.push_back(window[i].instance_count);
        point.draw_total.push_back(window[i].draws.size());
        point.aged.push_back(window[i].aged);
      end
      point.closed = closed;
      point.close_total = close_total;
      points.push_back(point);
      while (points.size() > point_limit) void'(points.pop_front());
    endfunction

    // A resource close of a young batch comes in a cycle that the documents
    // leave free, and the model sees it only at the descriptor. When the
    // descriptor shows an earlier form of a batch that later draws joined,
    // the window goes back to the point before the first of those draws,
    // where the batch then stands with that form. Returns its age rank, or -1.
    // The draws from that point are applied again by take_resource_close.
    function int rewind_to_close(dbc_batch seen);
      dbc_batch candidates[$];
      dbc_batch entry;
      dbc_batch batch;
      dbc_point point;
      int       first_late;
      int       found;
      int       rank;

      if (!exact || !keep_points) return -1;
      foreach (closed[i]) if (closed[i].same_fields(seen)) return -1;
      foreach (window[i]) candidates.push_back(window[i]);
      foreach (closed[i]) if (closed[i].port < 0 && !closed[i].seen_closed) candidates.push_back(closed[i]);

      first_late = -1;
      foreach (candidates[i]) begin
        for (int total = 1; total < candidates[i].draws.size(); total++) begin
          if (candidates[i].earlier_form(total, seen)) begin
            entry = candidates[i];
            first_late = entry.draws[total].position;
            break;
          end
        end
        if (first_late >= 0) break;
      end
      if (first_late < 0) return -1;

      found = -1;
      foreach (points[i]) begin
        if (points[i].draw != null && points[i].draw.position == first_late) begin
          found = i;
          break;
        end
      end
      if (found < 0) return -1;
      point = points[found];

      // A batch opened after the point and already seen as a resource close
      // has no place in the replay.
      for (int i = first_late; i < draws.size(); i++) begin
        if (draws[i].opened != null) begin
          if (draws[i].opened.seen_closed) return -1;
        end
      end

      // Batches issued since the point, by either lane, must come out of the
      // replay as they were issued.
      replay_issued.delete();
      replay_content.delete();
      foreach (point.window[i]) begin
        batch = point.window[i];
        if (!batch.seen_closed && batch.port >= 0) begin
          replay_issued.push_back(batch);
          replay_content.push_back(batch.content());
        end
      end
      for (int i = first_late; i < draws.size(); i++) begin
        batch = draws[i].opened;
        if (batch == null) continue;
        if (batch.port < 0) continue;
        replay_issued.push_back(batch);
        replay_content.push_back(batch.content());
      end

      restore(point);
      replay_from = found;
      rewinds++;
      rank = -1;
      foreach (window[i]) if (window[i] == entry) rank = i;
      return rank;
    endfunction

    // Close serials are not wound back, so batches closed again in the
    // replay stay behind every close already checked on a port.
    function void restore(dbc_point point);
      dbc_batch batch;
      dbc_batch kept[$];
      int       taken;

      window.delete();
      taken = 0;
      foreach (point.window[i]) begin
        batch = point.window[i];
        if (batch.seen_closed) begin
          taken++;
          continue;
        end
        batch.kind = point.kind[i];
        batch.index_end = point.index_end[i];
        batch.index_count = point.index_count[i];
        batch.instance_end = point.instance_end[i];
        batch.instance_count = point.instance_count[i];
        while (batch.draws.size() > point.draw_total[i]) void'(batch.draws.pop_back());
        batch.aged = point.aged[i];
        batch.cause = CLOSE_OPEN;
        batch.closer = null;
        if (batch.port < 0) batch.close_serial = -1;
        window.push_back(batch);
      end

      // closes from before the point that are still waiting, then the
      // resource closes seen since, which the block made before the point
      foreach (point.closed[i]) if (point.closed[i].port < 0) kept.push_back(point.closed[i]);
      foreach (closed[i]) begin
        bit listed;
        if (!closed[i].seen_closed || closed[i].port >= 0) continue;
        listed = 0;
        foreach (kept[j]) if (kept[j] == closed[i]) listed = 1;
        if (!listed) kept.push_back(closed[i]);
      end
      closed = kept;
      close_total = point.close_total + taken;
    endfunction

    function void replay();
      dbc_point later[$];
      dbc_batch batch;
      while (points.size() > replay_from) later.push_front(points.pop_back());
      replay_from = -1;
      foreach (later[i]) begin
        if (later[i].draw != null) begin
          later[i].draw.batch = null;
          save_point(later[i].draw, CLOSE_OPEN);
          process_draw(later[i].draw);
        end else begin
          close_all(later[i].cause);
        end
      end

      replay_problem = "";
      foreach (replay_issued[i]) begin
        batch = replay_issued[i];
        foreach (window[j]) begin
          if (window[j] == batch) replay_problem = {"the replay leaves issued batch ", batch.describe(), " open"};
        end
        foreach (batch.draws[j]) begin
          if (batch.draws[j].batch != batch)
            replay_problem = {"the replay moves a draw out of issued batch ", batch.describe()};
        end
        if (batch.content() != replay_content[i])
          replay_problem = $sformatf("the replay rebuilds issued batch %s from draws %s", batch.describe(),
                                     replay_content[i]);
        if (replay_problem != "") break;
      end
      replay_issued.delete();
      replay_content.delete();
    endfunction

    // Give up beat-by-beat prediction: open entries go back to the pool of
    // draws that observed batches are built from.
    function void drop_to_invariants();
      if (!exact) return;
      exact = 0;
      points.delete();
      replay_from = -1;
      foreach (window[i]) begin
        foreach (window[i].draws[j]) window[i].draws[j].batch = null;
      end
      window.delete();
      unassigned.delete();
      foreach (draws[i]) begin
        if (draws[i].batch == null) unassigned.push_back(draws[i]);
      end
    endfunction

    // OBSERVED BATCHES

    // the oldest predicted closed batch of this content
    function dbc_batch take_closed(dbc_batch seen);
      foreach (closed[i]) begin
        if (closed[i].same_content(seen)) begin
          dbc_batch found;
          found = closed[i];
          closed.delete(i);
          return found;
        end
      end
      return null;
    endfunction

    // Rebuild a batch from draws that no batch holds yet: the opening draw
    // followed by abutting draws of the same state in API order.
    function dbc_batch decompose(dbc_batch seen);
      int       opening;
      int       total;
      int       target;
      bit [31:0] end_value;
      dbc_draw  draw;
      dbc_draw  chain[$];
      int       positions[$];
      bit       fits;

      opening = -1;
      foreach (unassigned[i]) begin
        draw = unassigned[i];
        if (draw.state != seen.state) continue;
        if (draw.first_index != seen.first_index || draw.first_instance != seen.first_instance) continue;
        case (seen.kind)
          KIND_NONE:     fits = int'(draw.index_count) == seen.index_count &&
                                int'(draw.instance_count) == seen.instance_count;
          KIND_INDEX:    fits = int'(draw.instance_count) == seen.instance_count &&
                                int'(draw.index_count) <= seen.index_count;
          KIND_INSTANCE: fits = int'(draw.index_count) == seen.index_count &&
                                int'(draw.instance_count) <= seen.instance_count;
          default:       fits = 0;
        endcase
        if (fits) begin
          opening = i;
          break;
        end
      end
      if (opening < 0) return null;

      chain.push_back(unassigned[opening]);
      positions.push_back(opening);
      if (seen.kind == KIND_INDEX) begin
        total = int'(unassigned[opening].index_count);
        target = seen.index_count;
        end_value = unassigned[opening].index_end;
      end else begin
        total = int'(unassigned[opening].instance_count);
        target = seen.instance_count;
        end_value = unassigned[opening].instance_end;
      end

      if (seen.kind != KIND_NONE) begin
        for (int i = opening + 1; i < unassigned.size() && total < target; i++) begin
          draw = unassigned[i];
          if (draw.state != seen.state) continue;
          if (seen.kind == KIND_INDEX) begin
            if (draw.first_index != end_value || draw.first_instance != seen.first_instance ||
                int'(draw.instance_count) != seen.instance_count) continue;
            if (total + int'(draw.index_count) > target) continue;
            total += int'(draw.index_count);
            end_value = draw.index_end;
          end else begin
            if (draw.first_instance != end_value || draw.first_index != seen.first_index ||
                int'(draw.index_count) != seen.index_count) continue;
            if (total + int'(draw.instance_count) > target) continue;
            total += int'(draw.instance_count);
            end_value = draw.instance_end;
          end
          chain.push_back(draw);
          positions.push_back(i);
        end
        if (total != target || chain.size() < 2) return null;
      end

      for (int i = positions.size() - 1; i >= 0; i--) unassigned.delete(positions[i]);
      seen.draws = chain;
      foreach (chain[i]) chain[i].batch = seen;
      seen.serial = -1;
      seen.cause = CLOSE_OPEN;
      return seen;
    endfunction

    // PORT STATE

    function bit state_beats_expected(int port, int state);
      return port_state[port] != state;
    endfunction

    function void note_port_state(int port, int state);
      port_state[port] = state;
    endfunction

    // TAGS

    // Checks the tag of a batch seen on a port and records the issue.
    // Returns an empty string when the tag is right.
    function string issue(dbc_batch batch, bit [15:0] tag, int port);
      int       number;
      bit [5:0] generation;
      bit [5:0] expected;

      number = int'(tag[7:0]);
      generation = tag[15:10];
      if (int'(tag[9:8]) != port)
        return $sformatf("tag %04h names port %0d on port %0d", tag, tag[9:8], port);
      if (number_used[number] && number_state[number] == NUMBER_ISSUED)
        return $sformatf("tag %04h reuses batch number %0d before its completion", tag, number);
      // the simulator may evaluate every operand of &&, so handles are tested in their own if
      if (number_used[number] && number_batch[number] != null) begin
        if (number_batch[number].draws.size() > 0) begin
          if (number_batch[number].draws[number_batch[number].draws.size() - 1].position >=
              retire_next + retire_slack)
            return $sformatf("tag %04h reuses batch number %0d before the last draw of its previous batch retired",
                             tag, number);
        end
      end
      expected = number_used[number] ? number_generation[number] + 6'd1 : 6'd0;
      if (generation != expected)
        return $sformatf("tag %04h has generation %0d, expected %0d for batch number %0d",
                         tag, generation, expected, number);
      number_used[number] = 1;
      number_state[number] = NUMBER_ISSUED;
      number_generation[number] = generation;
      number_batch[number] = batch;
      batch.port = port;
      batch.tag = tag;
      batch.unretired = batch.draws.size();
      batch_count++;
      return "";
    endfunction

    function bit completion_valid(int port, bit [15:0] tag);
      int number;
      number = int'(tag[7:0]);
      if (int'(tag[9:8]) != port || !number_used[number] || number_state[number] != NUMBER_ISSUED) return 0;
      if (number_batch[number] == null) return 0;
      return number_batch[number].port == port && number_generation[number] == tag[15:10];
    endfunction

    // a completion sampled by the block, giving its batch when valid
    function dbc_batch completion(int port, bit [15:0] tag, longint cycle);
      dbc_batch batch;
      if (!completion_valid(port, tag)) begin
        if (stray_count < COUNTER_MAX) stray_count++;
        status[STATUS_STRAY] = 1;
        return null;
      end
      batch = number_batch[tag[7:0]];
      number_state[tag[7:0]] = NUMBER_COMPLETE;
      batch.completed = 1;
      batch.complete_cycle = cycle;
      return batch;
    endfunction

    // RETIRE

    function dbc_draw next_retire();
      return retire_next < draws.size() ? draws[retire_next] : null;
    endfunction

    function void retire(dbc_draw draw);
      dbc_batch batch;
      retire_next++;
      draw.retired = 1;
      batch = draw.batch;
      if (batch == null) return;
      batch.unretired--;
      if (batch.unretired == 0 && number_batch[batch.tag[7:0]] == batch)
        number_state[batch.tag[7:0]] = NUMBER_FREE;
    endfunction

    function int unretired_count();
      return draws.size() - retire_next;
    endfunction

    function void clear_status(bit [3:0] mask);
      status &= ~mask;
    endfunction
  endclass

endpackage
