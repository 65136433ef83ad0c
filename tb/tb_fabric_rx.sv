// Fabric receiver: slot alignment, CRC-24 check, training lock and cell log
//
// Every lane is sampled half a bit after each edge of the forwarded clock. The
// slot phase is found from the frame-lane marker on a training slot with a good
// CRC, and lock is declared after LOCK_SLOTS good training slots in a row at
// that phase. Once locked every slot is checked, cells are written to
// fabric.log and UNLOCK_SLOTS bad slots in a row (or a stopped clock) drop lock.
// A lock loss forced by the scenario (far_reset, corrupt) keeps the slot phase,
// so cells that reach the unlocked far end and the return to training are
// still seen and logged.
`timescale 1ps/1fs

module tb_fabric_rx #(
  parameter int LOCK_SLOTS   = 16,
  parameter int UNLOCK_SLOTS = 4
) (
  input  logic [15:0] fab_d,
  input  logic        fab_frame,
  input  logic        fab_clk,
  output logic        locked
);

  // Read by tb_top to wait for the link and for the end of traffic
  logic        running;
  real         last_cell;

  localparam real         BIT_TIME   = 1666.667;
  localparam real         CLOCK_LOSS = 200000.0;
  localparam logic [5:0]  MARKER     = 6'b110100;
  localparam logic [63:0] TRAINING   = 64'hFF00FF00F00FCC33;

  string       dir;
  int          log_file;
  logic [31:0] lane_bits [16];
  logic [31:0] frame_bits;
  real         sample_time [32];
  longint      bit_count;
  longint      next_slot;
  int          good_run;
  int          bad_run;
  real         last_sample;
  int          corrupt_pending;
  logic        mode_known;
  logic        mode_train;

  // Far end's lane check. Its first non-slot drops the slot lock, and the
  // slot phase is then kept through the pattern, so a cell or the return of
  // training at the old phase is still seen.
  logic        lane_check_on;
  logic        lane_hold;

  tb_lane_check #(.LANES (17)) lanes ();

  // Restart watch. Once the forwarded clock returns after standing still for
  // STILL (a board reset stops PLL A), every slot position whose 32 bits all
  // came after the return is judged at any phase, until the receiver has
  // seen training and is locked again. Slots that are not training go to
  // restart.log, because the lanes must carry training only until the link
  // is up again, and a slot cut by the stop is left out.
  localparam real STILL = 100000.0;

  int          restart_log;
  logic        watching;
  logic        watch_training;
  longint      watch_from;
  longint      restarts;

  // Counts for the summary line
  longint      training_slots;
  longint      idle_slots;
  longint      cell_slots;
  longint      bad_slots;
  longint      inverted_cells;

  function automatic logic [23:0] crc24(input logic [511:0] data);
    logic [23:0] crc;
    crc = 24'hB704CE;
    for (int i = 511; i >= 0; i--) begin
      if (crc[23] ^ data[i])
        crc = {crc[22:0], 1'b0} ^ 24'h864CFB;
      else
        crc = {crc[22:0], 1'b0};
    end
    return crc;
  endfunction

  // Lane i carries W[k][4i+3:4i] in cycle k, most significant bit first
  function automatic logic [511:0] slot_data();
    logic [511:0] data;
    for (int k = 0; k < 8; k++)
      for (int i = 0; i < 16; i++)
        for (int m = 0; m < 4; m++)
          data[511 - 64 * k - 63 + 4 * i + m] = lane_bits[i][28 - 4 * k + m];
    return data;
  endfunction

  function automatic logic [511:0] training_data();
    logic [511:0] data;
    for (int k = 0; k < 8; k++)
      data[511 - 64 * k -: 64] = {8{TRAINING[63 - 8 * k -: 8]}};
    return data;
  endfunction

  initial begin
    if (!$value$plusargs("dir=%s", dir))
      dir = ".";
    log_file = $fopen($sformatf("%s/fabric.log", dir), "w");
    locked = 1'b0;
    running = 1'b0;
    last_cell = 0.0;
    bit_count = 0;
    next_slot = -1;
    good_run = 0;
    bad_run = 0;
    last_sample = 0.0;
    corrupt_pending = 0;
    mode_known = 1'b0;
    mode_train = 1'b0;
    lane_check_on = 1'b0;
    lane_hold = 1'b0;
    frame_bits = '0;
    foreach (lane_bits[i])
      lane_bits[i] = '0;
    training_slots = 0;
    idle_slots = 0;
    cell_slots = 0;
    bad_slots = 0;
    inverted_cells = 0;
    restart_log = $fopen($sformatf("%s/restart.log", dir), "w");
    watching = 1'b0;
    watch_training = 1'b0;
    watch_from = 0;
    restarts = 0;
  end

  task automatic watch_slot();
    logic [511:0] data;
    logic [1:0]   slot_type;
    logic         good;
    logic         inverted;
    real          start_time;

    judge_slot(data, slot_type, good, inverted, start_time);
    if (good && slot_type == 2'd2) begin
      if (!watch_training)
        $fwrite(restart_log, "T %0.3f\n", start_time);
      watch_training = 1'b1;
    end else if (good || inverted)
      $fwrite(restart_log, "C %0.3f %0.3f %0d %0d %h\n", start_time, last_sample, slot_type,
              good, data);
  endtask

  task automatic lose_lock(input string reason, input logic keep_phase);
    locked = 1'b0;
    running = 1'b0;
    good_run = 0;
    bad_run = 0;
    if (!keep_phase) begin
      next_slot = -1;
      mode_known = 1'b0;
    end
    $fwrite(log_file, "U %0.3f %s\n", $realtime, reason);
    $fflush(log_file);
  endtask

  // Scenario events, called from tb_top
  task automatic far_reset();
    if (locked)
      lose_lock("reset", 1'b1);
    else begin
      good_run = 0;
      $fwrite(log_file, "U %0.3f reset\n", $realtime);
    end
  endtask

  task automatic lane_check(input logic on);
    if (on && !lane_check_on)
      lanes.start();
    else if (!on && lane_check_on)
      lanes.stop();
    lane_check_on = on;
  endtask

  task automatic corrupt(input int slots);
    corrupt_pending += slots;
    $fwrite(log_file, "R %0.3f %0d\n", $realtime, slots);
  endtask

  // A change between training and running slots at the tracked phase
  task automatic note_mode(input logic train, input real start_time);
    if (!mode_known || train != mode_train)
      $fwrite(log_file, "S %0.3f %s\n", start_time, train ? "T" : "R");
    mode_known = 1'b1;
    mode_train = train;
  endtask

  // Check the 32 bits just received as one slot
  // The 32 bits just received taken as one slot
  task automatic judge_slot(output logic [511:0] data, output logic [1:0] slot_type,
                            output logic good, output logic inverted, output real start_time);
    logic [23:0] crc;
    data = slot_data();
    slot_type = frame_bits[25:24];
    crc = crc24(data);
    good = frame_bits[31:26] == MARKER && frame_bits[23:0] == crc && slot_type != 2'd3;
    inverted = frame_bits[31:26] == MARKER && frame_bits[23:0] == ~crc && slot_type == 2'd1;
    if (slot_type == 2'd0 && data != '0)
      good = 1'b0;
    if (slot_type == 2'd2 && data != training_data())
      good = 1'b0;
    start_time = sample_time[5'(bit_count + 1)] - BIT_TIME / 2.0;
  endtask

  task automatic check_slot();
    logic [511:0] data;
    logic [1:0]   slot_type;
    logic         good;
    logic         inverted;
    logic         aligned;
    logic         planted;
    real          start_time;

    judge_slot(data, slot_type, good, inverted, start_time);
    aligned = next_slot >= 0 && bit_count == next_slot;

    // A damaged slot keeps its true contents in the log, so the frames it
    // carried are known to be lost rather than missing
    planted = 1'b0;
    if (aligned && corrupt_pending > 0) begin
      planted = 1'b1;
      corrupt_pending--;
      $fwrite(log_file, "D %0.3f %h\n", start_time, frame_bits);
      if (slot_type == 2'd1 && (good || inverted))
        $fwrite(log_file, "V %0.3f %0.3f %0d corrupt %h\n", start_time, last_sample, good, data);
    end else if (aligned && (good || inverted))
      note_mode(slot_type == 2'd2, start_time);

    if (!locked) begin
      if (planted) begin
        good_run = 0;
        next_slot = bit_count + 32;
      end else if (good && slot_type == 2'd2 && (good_run == 0 || aligned)) begin
        good_run++;
        next_slot = bit_count + 32;
        if (good_run >= LOCK_SLOTS) begin
          locked = 1'b1;
          lane_hold = 1'b0;
          bad_run = 0;
          $fwrite(log_file, "L %0.3f\n", $realtime);
          $fflush(log_file);
        end
      end else if (aligned && (good || inverted)) begin
        good_run = 0;
        next_slot = bit_count + 32;
        if (slot_type == 2'd1 || inverted) begin
          last_cell = $realtime;
          $fwrite(log_file, "V %0.3f %0.3f %0d unlocked %h\n", start_time, last_sample, good, data);
        end
      end else if (aligned && lane_hold) begin
        good_run = 0;
        next_slot = bit_count + 32;
      end else if (aligned) begin
        good_run = 0;
        next_slot = -1;
        mode_known = 1'b0;
      end
      return;
    end

    next_slot = bit_count + 32;
    if (planted) begin
      bad_run++;
      bad_slots++;
      if (corrupt_pending == 0 || bad_run >= UNLOCK_SLOTS)
        lose_lock("corrupt", 1'b1);
    end else if (good) begin
      bad_run = 0;
      case (slot_type)
        2'd0: begin
          idle_slots++;
          running = 1'b1;
        end
        2'd2: training_slots++;
        default: begin
          cell_slots++;
          running = 1'b1;
          last_cell = $realtime;
          $fwrite(log_file, "C %0.3f %0.3f 1 %h\n", start_time, last_sample, data);
        end
      endcase
    end else if (inverted) begin
      bad_run = 0;
      inverted_cells++;
      last_cell = $realtime;
      $fwrite(log_file, "C %0.3f %0.3f 0 %h\n", start_time, last_sample, data);
    end else if (lane_check_on) begin
      lanes.note_pattern(start_time);
      lane_hold = 1'b1;
      lose_lock("lane", 1'b1);

      // The return of training is logged even when the link was training
      // before the pattern
      mode_known = 1'b0;
    end else begin
      bad_run++;
      bad_slots++;
      $fwrite(log_file, "B %0.3f %h %h\n", start_time, frame_bits, data);
      if (bad_run >= UNLOCK_SLOTS)
        lose_lock("slots", 1'b0);
    end
  endtask

  // Sample in the middle of the bit
  always @(fab_clk) begin
    #(BIT_TIME / 2.0);
    if (last_sample == 0.0 || $realtime - last_sample > STILL) begin
      if (watching)
        $fwrite(restart_log, "X %0.3f\n", $realtime);
      restarts++;
      watching = 1'b1;
      watch_training = 1'b0;
      watch_from = bit_count;
      $fwrite(restart_log, "R %0.3f %0.3f\n", last_sample, $realtime - BIT_TIME / 2.0);
    end
    foreach (lane_bits[i])
      lane_bits[i] = {lane_bits[i][30:0], fab_d[i]};
    frame_bits = {frame_bits[30:0], fab_frame};
    last_sample = $realtime;
    sample_time[bit_count[4:0]] = last_sample;
    lanes.take({fab_frame, fab_d});

    // The last bit of a cycle is sent while the clock lane is high. A tx
    // reset in lane test may move the slot phase, so a held phase is hunted
    // past too.
    if (bit_count == next_slot ||
        ((next_slot < 0 || (lane_hold && !locked)) && fab_clk && frame_bits[31:26] == MARKER))
      check_slot();
    if (watching && fab_clk && frame_bits[31:26] == MARKER && bit_count - watch_from >= 31)
      watch_slot();
    if (watching && watch_training && locked) begin
      watching = 1'b0;
      $fwrite(restart_log, "L %0.3f\n", $realtime);
      $fflush(restart_log);
    end
    bit_count++;
  end

  always begin
    #(CLOCK_LOSS);
    if (locked && $realtime - last_sample > CLOCK_LOSS)
      lose_lock("clock", 1'b0);
    if ($realtime - last_sample > CLOCK_LOSS)
      lane_hold = 1'b0;
  end

  final begin
    $fwrite(log_file, "N %0d %0d %0d %0d %0d\n", training_slots, idle_slots, cell_slots,
            bad_slots, inverted_cells);
    $fclose(log_file);
    $fwrite(restart_log, "N %0d\n", restarts);
    $fclose(restart_log);
  end

endmodule
