// Framer: invalid-radial stage and queue, order against moments frames, losses and MOM_STATUS
module tb_framer_queue;
  import rsp_pkg::*;

  `include "framer_bench.svh"

  `include "tally.svh"

  localparam logic [7:0] MOM_LOST   = 8'h18;
  localparam logic [7:0] MOM_STATUS = 8'h1C;
  localparam int GATE_SPACING = 544;
  localparam int OPEN = 2048;

  // cycle now running, as seen from a falling edge
  longint now = 0;
  always @(posedge clk) now <= now + 1;

  // Moments FIFO room. The test sets it, and every word written takes one,
  // so a room of 6 admits exactly one invalid-radial message.
  int room = OPEN;
  assign mom_fifo_free = room >= OPEN ? 12'(OPEN) : room <= 0 ? 12'd0 : 12'(room);

  // committed moments frames
  typedef struct {
    logic [32:0] words [$];
  } frame_t;

  frame_t      frames [$];
  logic [32:0] pending [$];
  logic [15:0] notices [$];

  always @(posedge clk)
    if (rst) pending.delete();
    else begin
      if (mom_fifo_valid && mom_fifo_ready) begin
        pending.push_back(mom_fifo_data);
        room <= room - 1;
      end
      if (mom_fifo_discard) pending.delete();
      else if (mom_fifo_commit) begin
        frames.push_back('{words: pending});
        pending.delete();
      end
      if (mom_commit) notices.push_back(commit_radial);
    end

  // Supervisor side of the overrun crossing. After each radial it takes,
  // ready stays low for handshake_cycles, as a crossing into ctrl_clk would.
  int          handshake_cycles = 0, handshake_hold = 0;
  logic [15:0] handed [$];

  assign overrun_ready = handshake_hold == 0;

  always @(posedge clk)
    if (!rst && overrun_valid === 1'b1 && overrun_ready) begin
      handed.push_back(overrun_radial);
      handshake_hold <= handshake_cycles;
    end else if (handshake_hold != 0) begin
      handshake_hold <= handshake_hold - 1;
    end

  // stimulus, driven on falling edges
  task automatic at(longint cycle);
    if (cycle < now) $fatal(1, "cycle %0d scheduled at cycle %0d", cycle, now);
    while (now < cycle) begin
      @(negedge clk);
      {mom_valid, radial_drop, mom_cut, cfg_wr, cfg_rd} = '0;
    end
  endtask

  function automatic radial_info_t info(int radial, int gates);
    return '{ratio: RATIO_UNIFORM, t1: 16'd0, reason: 4'd0, radial: 16'(radial),
             azimuth_first: 16'(radial * 7 + 1), azimuth_last: 16'(radial * 7 + 5),
             gates: 11'(gates), missing_fits: 8'd0, invalid: 1'b0};
  endfunction

  // what every invalid-radial message must carry, by radial
  radial_info_t message_info [int];

  // Radials of the case that must end exactly once: by a frame with the
  // last bit, by a message or by going to the supervisor. A case with a
  // proc_rst may lose them instead.
  bit ends [int];
  bit reset_in_case;

  longint last_gate = -GATE_SPACING;

  function automatic longint gate_slot();
    return now + 2 > last_gate + GATE_SPACING ? now + 2 : last_gate + GATE_SPACING;
  endfunction

  task automatic gate_at(longint cycle, int radial, int gates, int number);
    if (cycle - last_gate < GATE_SPACING) $fatal(1, "moments gates closer than %0d cycles", GATE_SPACING);
    at(cycle);
    mom_valid     = 1'b1;
    mom_gate      = 11'(number);
    mom           = '{flags: 16'(number), default: 16'(radial)};
    mom_radial    = info(radial, gates);
    mom_last_gate = number == gates - 1;
    last_gate     = cycle;
    message_info[radial] = mom_radial;
    if (mom_last_gate) ends[radial] = 1'b1;
  endtask

  // Dropped dwells and cut radials carry gate counts that no moments gate
  // uses, so a message filled from the wrong source shows.
  task automatic drop_at(longint cycle, int radial);
    at(cycle);
    radial_drop = 1'b1;
    radial_info = info(radial, 1000 + radial);
    radial_info.invalid = 1'b1;
    radial_info.reason = INVALID_OVERRUN;
    message_info[radial] = radial_info;
    ends[radial] = 1'b1;
  endtask

  task automatic cut_at(longint cycle, int radial);
    at(cycle);
    mom_cut    = 1'b1;
    cut_radial = info(radial, 1500 + radial);
    cut_radial.reason = INVALID_OVERRUN;
    message_info[radial] = cut_radial;
    ends[radial] = 1'b1;
  endtask

  task automatic read_at(longint cycle, logic [7:0] address, output logic [31:0] value);
    at(cycle);
    cfg_rd   = 1'b1;
    cfg_addr = address;
    at(cycle + 1);
    value = cfg_rdata;
  endtask

  task automatic write_at(longint cycle, logic [7:0] address, logic [31:0] value);
    at(cycle);
    cfg_wr    = 1'b1;
    cfg_addr  = address;
    cfg_wdata = value;
  endtask

  // Step to the first cycle that commits a frame or writes a word. The
  // caller may still drive strobes into that cycle.
  task automatic until_commit();
    longint limit = now + 2000;
    do at(now + 1); while (!(mom_fifo_valid && mom_fifo_commit) && now < limit);
    expect_that(now < limit, "a commit within 2,000 cycles");
  endtask

  task automatic until_write();
    longint limit = now + 2000;
    do at(now + 1); while (!mom_fifo_valid && now < limit);
    expect_that(now < limit, "a FIFO write within 2,000 cycles");
  endtask

  // two one-gate radials close both halves, both waiting on return
  task automatic fill_halves(int first);
    gate_at(gate_slot(), first, 1, 0);
    gate_at(gate_slot(), first + 1, 1, 0);
    at(now + 8);
  endtask

  // drops and cuts in turn, five cycles apart, so that each is alone in the stage
  task automatic requests(int first, int count);
    for (int i = 0; i < count; i++)
      if (i % 2 == 0) drop_at(now + 5, first + i);
      else cut_at(now + 5, first + i);
  endtask

  // cases
  string  case_name;
  int     case_first;
  int     notice_first;
  int     handed_first;
  logic [31:0] lost_base;

  task automatic begin_case(string name, int room_words);
    case_name    = name;
    case_first   = frames.size();
    notice_first = notices.size();
    handed_first = handed.size();
    ends.delete();
    reset_in_case = 1'b0;
    restart      = restart + 8'h3B;
    room         = room_words;
    write_at(now + 1, MOM_STATUS, 32'h1);
    read_at(now + 1, MOM_LOST, lost_base);
  endtask

  // losses since the case began, between least and most
  task automatic expect_lost(longint cycle, int least, string what, int most = least);
    logic [31:0] value;
    read_at(cycle, MOM_LOST, value);
    expect_that(value >= lost_base + 32'(least) && value <= lost_base + 32'(most),
      $sformatf("%s: %s, MOM_LOST %0d read in cycle %0d, expected %0d to %0d", case_name, what,
                value - lost_base, cycle, least, most));
  endtask

  task automatic expect_status(longint cycle, bit set, string what);
    logic [31:0] value;
    read_at(cycle, MOM_STATUS, value);
    expect_that(value == 32'(set),
      $sformatf("%s: %s, MOM_STATUS %08x read in cycle %0d", case_name, what, value, cycle));
  endtask

  function automatic string token(frame_t frame);
    logic [31:0] head = frame.words.size() > 1 ? frame.words[1][31:0] : '0;
    return $sformatf("%s%0d", head[7:4] == 4'd3 ? "M" : "F", head[31:16]);
  endfunction

  function automatic string case_order();
    string text = "";
    for (int i = case_first; i < frames.size(); i++)
      text = {text, i == case_first ? "" : " ", token(frames[i])};
    return text;
  endfunction

  function automatic void check_message(frame_t frame);
    logic [31:0] word [6];
    int radial;
    radial_info_t expected;
    string name;

    foreach (word[k]) word[k] = k < frame.words.size() ? frame.words[k][31:0] : 'x;
    radial = int'(word[1][31:16]);
    name   = $sformatf("%s: message for radial %0d", case_name, radial);
    expect_that(message_info.exists(radial), {name, " answers a request"});
    expected = message_info.exists(radial) ? message_info[radial] : '0;

    expect_that(frame.words.size() == 6, $sformatf("%s has 6 words, not %0d", name, frame.words.size()));
    foreach (frame.words[k])
      expect_that(frame.words[k][32] == (k == frame.words.size() - 1), $sformatf("%s, bit 32 of word %0d", name, k));
    expect_that(word[0] == 32'h1000_0014, $sformatf("%s, descriptor %08x", name, word[0]));
    expect_that(word[1][15:0] == 16'h0031, $sformatf("%s, bytes 2-3 %04x (index 0, type 3, last)", name,
                                                     word[1][15:0]));
    expect_that(word[2] == {8'd1, restart, 16'(expected.gates)},
      $sformatf("%s, bytes 4-7 %08x (count 1, restart %02x, %0d gates)", name, word[2], restart, expected.gates));
    expect_that(word[3] == {expected.azimuth_first, expected.azimuth_last},
      $sformatf("%s, azimuths %08x", name, word[3]));
    expect_that(word[4][15:0] == 16'd0, $sformatf("%s, %0d gates in the frame", name, word[4][15:0]));
    expect_that(word[5][23:0] == 24'h01_02_00, $sformatf("%s, bytes 17-19 %06x (invalid, reason 2)", name,
                                                         word[5][23:0]));
  endfunction

  // Open the FIFO, let it drain, and compare the frames of the case in
  // commit order. A "|" in the expected order separates outcomes that the
  // specification leaves open.
  task automatic end_case(string expected);
    string seen, choices [$];
    bit match = 1'b0;
    int start = 0;

    at(now + 1);
    room = OPEN;
    at(now + 3000);
    seen = case_order();

    for (int i = 0; i <= expected.len(); i++)
      if (i == expected.len() || expected[i] == "|") begin
        choices.push_back(expected.substr(start, i - 1));
        start = i + 1;
      end
    foreach (choices[i]) match |= seen == choices[i];
    $display("%-58s %s", case_name, seen);
    expect_that(match, $sformatf("%s: frames in commit order \"%s\", expected \"%s\"", case_name, seen, expected));

    for (int i = case_first; i < frames.size(); i++)
      if (frames[i].words.size() > 1 && frames[i].words[1][7:4] == 4'd3) check_message(frames[i]);

    expect_that(notices.size() - notice_first == frames.size() - case_first,
      $sformatf("%s: %0d commit notices for %0d frames", case_name, notices.size() - notice_first,
                frames.size() - case_first));
    for (int i = 0; i < notices.size() - notice_first && case_first + i < frames.size(); i++)
      expect_that(notices[notice_first + i] == frames[case_first + i].words[1][31:16],
        $sformatf("%s: commit notice %0d names radial %0d", case_name, i, notices[notice_first + i]));
    check_ends();
  endtask

  // Every radial of the case ends once. A request that found no room ends
  // its radial by going to the supervisor.
  function automatic void check_ends();
    int    count [int];
    string text = "";

    for (int i = case_first; i < frames.size(); i++)
      if (frames[i].words.size() > 1 && frames[i].words[1][0]) begin
        int radial = int'(frames[i].words[1][31:16]);
        count[radial] = count.exists(radial) ? count[radial] + 1 : 1;
      end
    for (int i = handed_first; i < handed.size(); i++) begin
      int radial = int'(handed[i]);
      count[radial] = count.exists(radial) ? count[radial] + 1 : 1;
      text = {text, $sformatf(" %0d", radial)};
    end
    if (handed.size() > handed_first) $display("%-58s to the supervisor:%s", case_name, text);

    foreach (ends[radial]) begin
      int seen = count.exists(radial) ? count[radial] : 0;
      expect_that(seen == 1 || (reset_in_case && seen == 0),
        $sformatf("%s: radial %0d ended %0d times (frames, messages and to the supervisor:%s)", case_name,
                  radial, seen, text == "" ? " none" : text));
    end
    foreach (count[radial])
      expect_that(ends.exists(radial),
        $sformatf("%s: radial %0d ended %0d times but its end was never asked for", case_name, radial,
                  count[radial]));
  endfunction

  // Both halves wait, the only gate of radial first + 2 is lost in cycle c,
  // and a drop (first + 3) and a cut (first + 4) follow at their offsets
  // from c, none where the offset is negative.
  task automatic lost_gate_case(string name, int first, int drop_offset, int cut_offset, string expected);
    longint c;

    begin_case(name, 0);
    fill_halves(first);
    c = gate_slot();
    gate_at(c, first + 2, 1, 0);
    for (int offset = 1; offset <= 3; offset++) begin
      if (drop_offset == offset) drop_at(c + offset, first + 3);
      if (cut_offset == offset) cut_at(c + offset, first + 4);
    end
    end_case(expected);
  endtask

  // Gates 0 to sent - 1 of a radial, the last of them in cycle c, then a
  // drop at c + offset.
  task automatic waiting_case(string gate_name, int radial, int gates, int sent, int offset, bit message_first);
    begin_case($sformatf("%s in cycle c, drop at c + %0d", gate_name, offset), OPEN);
    for (int g = 0; g < sent; g++) gate_at(gate_slot(), radial, gates, g);
    drop_at(last_gate + offset, radial + 1);
    end_case(message_first ? $sformatf("M%0d F%0d", radial + 1, radial) : $sformatf("F%0d M%0d", radial, radial + 1));
  endtask

  // The first request finds nothing waiting and the FIFO without room. The
  // emitter takes its message out of the queue while it waits for room, so
  // the fifth request still finds an entry.
  task automatic head_waits_case();
    longint r;

    begin_case("queue of four behind a message waiting for room", 0);
    drop_at(now + 5, 250);
    gate_at(gate_slot(), 251, 1, 0);
    cut_at(last_gate + 20, 252);
    gate_at(gate_slot(), 253, 1, 0);
    drop_at(last_gate + 20, 254);
    cut_at(last_gate + 30, 255);
    r = last_gate + 40;
    drop_at(r, 256);
    expect_lost(r + 4, 0, "drop while the emitter holds the head message");
    expect_status(r + 6, 1'b0, "drop while the emitter holds the head message");
    end_case("M250 F251 M252 F253 M254 M255 M256");
  endtask

  initial begin
    longint c, q, r, s;
    int base, offset;
    int offsets [4] = '{1, 2, 8, 9};
    int write_offsets [3] = '{1, 0, 4};
    logic [31:0] value, early, late;

    restart = '0;
    at(4);
    rst = 1'b0;
    cfg_rst = 1'b0;
    at(8);

    if ($test$plusargs("head_waits")) begin
      head_waits_case();
      finish();
    end

    // two and three requests in one cycle
    begin_case("drop and cut together", OPEN);
    c = now + 10;
    drop_at(c, 100);
    cut_at(c, 101);
    end_case("M100 M101");

    // A gate strobed in cycle c with both halves waiting asks in c + 1.
    lost_gate_case("three sources together", 102, 1, 1, "F102 F103 M105 M106 M104");
    lost_gate_case("cut and lost gate together", 107, -1, 1, "F107 F108 M111 M109");
    lost_gate_case("lost gate a cycle before a drop", 112, 2, -1, "F112 F113 M114 M115");

    // A gate that first closes the open half asks in c + 2, and that half
    // waits from c + 2.
    for (offset = 1; offset <= 3; offset++) begin
      base = 114 + 4 * offset;
      begin_case($sformatf("lost gate closing a frame, cut at c + %0d", offset), 0);
      gate_at(gate_slot(), base, 1, 0);
      gate_at(gate_slot(), base + 1, 3, 0);
      c = gate_slot();
      gate_at(c, base + 2, 1, 0);
      cut_at(c + offset, base + 3);
      case (offset)
        1: end_case($sformatf("F%0d M%0d F%0d M%0d", base, base + 3, base + 1, base + 2));
        2: end_case($sformatf("F%0d F%0d M%0d M%0d", base, base + 1, base + 3, base + 2));
        3: end_case($sformatf("F%0d F%0d M%0d M%0d", base, base + 1, base + 2, base + 3));
      endcase
    end

    // where a request falls against a frame that starts waiting, with room
    waiting_case("gate 63", 130, 100, 64, 6, 1'b1);
    waiting_case("gate 63", 132, 100, 64, 7, 1'b0);
    waiting_case("last gate", 134, 2, 2, 6, 1'b1);
    waiting_case("last gate", 136, 2, 2, 7, 1'b0);
    waiting_case("only gate", 138, 1, 1, 7, 1'b1);
    waiting_case("only gate", 140, 1, 1, 8, 1'b0);

    // An only gate in cycle c closes the open frame, which waits from c + 2,
    // and its own frame waits from c + 9.
    foreach (offsets[i]) begin
      offset = offsets[i];
      base   = 142 + 3 * i;
      begin_case($sformatf("only gate closing a frame in cycle c, drop at c + %0d", offset), OPEN);
      gate_at(gate_slot(), base, 3, 0);
      gate_at(gate_slot(), base + 1, 1, 0);
      drop_at(last_gate + offset, base + 2);
      case (offset)
        1:       end_case($sformatf("M%0d F%0d F%0d", base + 2, base, base + 1));
        2, 8:    end_case($sformatf("F%0d M%0d F%0d", base, base + 2, base + 1));
        default: end_case($sformatf("F%0d F%0d M%0d", base, base + 1, base + 2));
      endcase
    end

    // A request in the cycle of a commit does not count that frame.
    begin_case("drop in the commit cycle of the first of two frames", 0);
    fill_halves(160);
    at(now + 20);
    room = OPEN;
    until_commit();
    drop_at(now, 162);
    gate_at(gate_slot(), 163, 1, 0);
    end_case("F160 F161 M162 F163");

    begin_case("drop in the commit cycle of the only frame", OPEN);
    gate_at(gate_slot(), 164, 1, 0);
    until_commit();
    drop_at(now, 165);
    gate_at(gate_slot(), 166, 1, 0);
    end_case("F164 M165 F166");

    // Four messages wait among frames, and a fifth request of each source
    // is lost. A lost gate whose request is lost counts twice.
    begin_case("queue of four among frames", 0);
    gate_at(gate_slot(), 170, 1, 0);
    cut_at(last_gate + 20, 171);
    gate_at(gate_slot(), 172, 1, 0);
    drop_at(last_gate + 20, 173);
    cut_at(last_gate + 30, 174);
    drop_at(last_gate + 40, 175);
    r = last_gate + 60;
    cut_at(r, 176);
    expect_lost(r + 4, 1, "cut to a full queue");
    expect_status(r + 6, 1'b1, "cut to a full queue");
    r = r + 20;
    drop_at(r, 177);
    expect_lost(r + 4, 2, "drop to a full queue");
    c = gate_slot();
    gate_at(c, 178, 1, 0);
    expect_lost(c + 20, 4, "lost gate and its request");
    end_case("F170 M171 F172 M173 M174 M175");

    // Three in one cycle with room for one: the drop is kept. When the lost
    // gate itself is counted is not stated, so it may or may not show yet
    // in c + 5.
    begin_case("three together, one entry free", 0);
    fill_halves(180);
    requests(182, 3);
    c = gate_slot();
    gate_at(c, 185, 1, 0);
    drop_at(c + 1, 186);
    cut_at(c + 1, 187);
    expect_lost(c + 5, 2, "cut and lost gate to a full queue", 3);
    expect_lost(c + 30, 3, "lost gate counted as well");
    end_case("F180 F181 M182 M183 M184 M186");

    // The message being written holds no entry. A room of 6 lets the first
    // message out and then stops the FIFO.
    begin_case("four entries behind the message being written", 6);
    drop_at(now + 5, 190);
    until_write();
    s = now;
    drop_at(s, 191);
    cut_at(s, 192);
    drop_at(s + 3, 193);
    cut_at(s + 3, 194);
    drop_at(s + 5, 195);
    expect_lost(s + 9, 1, "fifth request behind the message being written");
    end_case("M190 M191 M192 M193 M194");

    // repeats of a source while its request is in the stage
    begin_case("drop repeated alone", 0);
    q = now + 5;
    drop_at(q, 200);
    drop_at(q + 1, 201);
    expect_lost(q + 10, 0, "a lone request leaves the stage in the next cycle");
    end_case("M200 M201");

    // The text does not say whether the earlier or the repeated request is
    // the one lost, so either message is accepted, and the deadline for the
    // count follows from which one it was.
    begin_case("cut repeated behind a drop", 0);
    q = now + 5;
    drop_at(q, 202);
    cut_at(q, 203);
    cut_at(q + 1, 204);
    read_at(q + 4, MOM_LOST, early);
    read_at(q + 5, MOM_LOST, late);
    expect_status(q + 6, 1'b1, "cut repeated in the stage");
    end_case("M202 M203|M202 M204");
    if (frames.size() == case_first + 2 && token(frames[case_first + 1]) == "M204")
      expect_that(early == lost_base + 1, $sformatf("%s: first cut lost, MOM_LOST %0d in cycle q + 4", case_name,
                                                    early - lost_base));
    else
      expect_that(late == lost_base + 1, $sformatf("%s: repeated cut lost, MOM_LOST %0d in cycle q + 5", case_name,
                                                   late - lost_base));

    begin_case("cut repeated as the earlier one leaves", 0);
    q = now + 5;
    drop_at(q, 205);
    cut_at(q, 206);
    cut_at(q + 2, 207);
    expect_lost(q + 10, 0, "no loss");
    end_case("M205 M206 M207");

    // Behind a cut and a lost gate, a drop stays in the stage to c + 4.
    begin_case("drop repeated behind a cut and a lost gate", 0);
    fill_halves(210);
    c = gate_slot();
    gate_at(c, 212, 1, 0);
    cut_at(c + 1, 213);
    drop_at(c + 2, 214);
    drop_at(c + 3, 215);
    expect_lost(c + 30, 2, "lost gate and the repeated drop");
    end_case("F210 F211 M213 M212 M214|F210 F211 M213 M212 M215");

    // MOM_STATUS: sticky, write 1 to clear, a loss in the cycle of the write
    // wins. Two frames wait ahead of the queue, so that no message can be
    // chosen while the FIFO has no room.
    begin_case("MOM_STATUS", 0);
    fill_halves(218);
    requests(220, 4);

    r = now + 10;
    drop_at(r, 224);
    expect_status(r + 4, 1'b1, "loss shown in the fourth cycle");
    expect_lost(r + 5, 1, "first loss");
    write_at(r + 8, MOM_STATUS, 32'h0);
    expect_status(r + 10, 1'b1, "a 0 written");
    write_at(r + 12, MOM_STATUS, 32'h1);
    expect_status(r + 14, 1'b0, "a 1 written");

    // A 1 written in the cycle of the loss (the request leaves the stage in
    // r + 1), in the cycle of the request, and in r + 4, once the loss shows
    foreach (write_offsets[i]) begin
      r = now + 10;
      if (i % 2 == 0) cut_at(r, 225 + i);
      else drop_at(r, 225 + i);
      write_at(r + write_offsets[i], MOM_STATUS, 32'h1);
      expect_lost(r + 5, 2 + i, "one more loss");
      expect_status(r + 6, write_offsets[i] < 4, $sformatf("1 written in r + %0d", write_offsets[i]));
      write_at(r + 10, MOM_STATUS, 32'h1);
      expect_status(r + 12, 1'b0, "cleared again");
    end
    end_case("F218 F219 M220 M221 M222 M223");

    begin_case("lost gate with its request kept", 0);
    fill_halves(230);
    c = gate_slot();
    gate_at(c, 232, 1, 0);
    expect_lost(c + 30, 1, "lost gate");
    expect_status(c + 32, 1'b0, "a lost gate alone");
    end_case("F230 F231 M232");

    // proc_rst clears the counter, the status, the stage and the queue.
    begin_case("proc_rst", 0);
    reset_in_case = 1'b1;
    fill_halves(238);
    requests(240, 5);
    expect_status(now + 8, 1'b1, "before the reset");
    at(now + 5);
    rst = 1'b1;
    at(now + 8);
    rst = 1'b0;
    read_at(now, MOM_LOST, value);
    expect_that(value == 0, $sformatf("MOM_LOST %0d in the first cycle after proc_rst", value));
    expect_status(now, 1'b0, "first cycle after proc_rst");
    lost_base = 0;
    end_case("");

    begin_case("a request after proc_rst", OPEN);
    drop_at(now + 5, 246);
    end_case("M246");

    // Losses that come faster than the crossing takes them. With the queue
    // full, a drop and a cut in one cycle are lost, and a lost gate's
    // request 544 cycles later too. Each radial must still reach the
    // supervisor, and MOM_LOST counts as before.
    handshake_cycles = 40;
    begin_case("drop and cut lost together, crossing of 40 cycles", 0);
    fill_halves(250);
    requests(252, 4);
    c = now + 10;
    drop_at(c, 256);
    cut_at(c, 257);
    expect_lost(c + 5, 2, "drop and cut to a full queue");
    expect_status(c + 6, 1'b1, "drop and cut to a full queue");
    c = gate_slot();
    gate_at(c, 258, 1, 0);
    expect_lost(c + 30, 4, "lost gate and its request");
    at(now + 200);
    end_case("F250 F251 M252 M253 M254 M255");

    // One source loses twice at its closest spacing, the moments gate
    // spacing, while the crossing is slow.
    handshake_cycles = 400;
    begin_case("two lost gates 544 cycles apart, crossing of 400 cycles", 0);
    fill_halves(260);
    requests(262, 4);
    gate_at(gate_slot(), 266, 1, 0);
    gate_at(gate_slot(), 267, 1, 0);
    gate_at(gate_slot(), 268, 1, 0);
    expect_lost(last_gate + 30, 6, "three lost gates and their requests");
    at(now + 1500);
    end_case("F260 F261 M262 M263 M264 M265");
    handshake_cycles = 0;

    finish();
  end

  initial watchdog(20us);

endmodule
