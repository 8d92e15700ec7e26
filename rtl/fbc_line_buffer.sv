// Line buffer of 24 coded line slots in twelve macros, with slot bookkeeping and the frame record.
module fbc_line_buffer (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_mode,
  input  logic         word_valid,
  input  logic [63:0]  word_data,
  input  logic         word_sof,
  input  logic         word_sol,
  input  logic         word_eol,
  input  logic [10:0]  cfg_width,
  input  logic [4:0]   cfg_offset,
  input  logic [11:0]  tim_h_total,
  input  logic [11:0]  tim_h_sync,
  input  logic [11:0]  tim_h_start,
  input  logic [11:0]  tim_v_sync,
  input  logic [11:0]  tim_v_start,
  input  logic [11:0]  tim_v_active,
  input  logic         tim_valid,
  input  logic         host_frame,
  input  logic         host_line,
  input  logic         host_frame_end,   // the cycle after host_frame, with host_lines loaded
  input  logic [11:0]  host_lines,       // picture lines of the host frame that host_frame closed
  output logic         frame_ready,
  output logic         frame_early,      // the record of the due frame follows on record_load
  input  logic         frame_take,
  output logic         record_load,
  output logic [11:0]  host_h_total,     // the host's line length, measured in the core
  output logic         frame_done,       // the panel has requested every line of its host frame
  output logic         frame_late,       // the frame in the panel has lost a line as an overflow
  output logic [10:0]  frame_width,
  output logic [11:0]  frame_h_total,
  output logic [11:0]  frame_h_sync,
  output logic [11:0]  frame_h_start,
  output logic [11:0]  frame_v_sync,
  output logic [11:0]  frame_v_start,
  output logic [11:0]  frame_v_active,
  input  logic         line_request,
  input  logic [6:0]   line_segments,
  output logic         line_grant,
  input  logic         decoder_busy,
  input  logic         fetch,
  output logic         fetch_valid,
  output logic [63:0]  fetch_data,
  input  logic         bist_busy,
  input  logic         bist_busy_next,   // bist_busy one cycle ahead
  input  logic         bist_active,
  input  logic [11:0]  bist_men,
  input  logic         bist_wen,
  input  logic         bist_ren,
  input  logic [8:0]   bist_addr,
  input  logic         bist_invert,
  input  logic         bist_checker,
  input  logic         bist_clear,
  output logic [11:0]  bist_fail,
  output logic [107:0] bist_fail_addr,
  output logic         overflow,
  output logic         underflow
);

  localparam int SLOTS = 24;

  // A suppressed read returns this segment (step 0, 32 zero residuals), which
  // decodes to mid grey, so the decoder always finishes its line.
  localparam logic [63:0] GREY_SEGMENT = 64'h1FFF_FFFF_E000_0000;

  // Macro masks by channel (centre band, south, north from the top), as the slot map places them
  localparam logic [35:0] READ_GROUP = {12'b0000_0000_1111, 12'b1100_1100_0000, 12'b0011_0011_0000};

  logic                write_cycle;      // even cycle, macros take a write
  logic                access_blocked;
  logic                active_delay;

  logic [SLOTS-1:0]    slot_full;
  logic [SLOTS-1:0]    slot_new;         // written in the newest host frame
  logic [SLOTS-1:0]    slot_skipped;     // passed by the panel before its line started
  logic [SLOTS-1:0]    slot_lap;         // write_lap of the line in the slot

  logic [4:0]          write_slot;
  logic                write_lap;        // toggles as write_slot wraps
  logic                write_open;       // between the first and last word of a line
  logic [11:0]         write_macro;
  logic [7:0]          write_index;
  logic                write_live;
  logic                frame_shown;      // the frame has a valid record
  logic                word_shown;
  logic                word_live;
  logic                word_accept;
  logic                word_extra;       // beyond the lines that the frame's panel frame shows
  logic                word_slot_free;
  logic                early_take;
  logic [7:0]          word_index;
  logic [11:0]         lines_done;

  logic                queue_valid;
  logic [63:0]         queue_data;
  logic [8:0]          queue_addr;
  logic [11:0]         queue_macro;
  logic                write_launch;

  logic                record_pending;
  logic [4:0]          record_first_slot;
  logic                record_first_lap;

  logic [4:0]          host_line_index;  // host lines since line 0 of the frame, saturating
  logic [12:0]         host_line_cycles; // core cycles since the host's last line start
  logic [12:0]         host_line_before; // the same for the line before
  logic [11:0]         host_two_lines;   // mean of the last two lines, in host_pclk cycles
  logic [12:0]         host_last_line;   // the last line alone, in host_pclk cycles
  logic [11:0]         host_length;      // the shorter of the two
  logic [1:0]          host_starts;      // host line starts since reset, up to two
  logic                due_fired;        // this host frame has made a panel frame due
  logic                due_line;
  logic                start_due;
  logic                sof_in_frame;     // the host frame's first pixel has come
  logic                line_overflow;
  logic                next_sof;         // first word of a host frame after the panel's
  logic                write_dropped;    // the host frame being written has lost a line
  logic                panel_own;        // the panel shows the host frame being written
  logic                record_seen;
  logic                early_allowed;
  logic                await_record;     // the panel runs a frame started early
  logic                end_known;        // the frame in the panel has ended on the host side
  logic                record_ended;     // the newest record's host frame has ended
  logic [11:0]         record_lines;     // its picture lines
  logic [11:0]         frame_lines;      // picture lines of the frame in the panel
  logic [11:0]         read_count;       // line requests in the panel frame
  logic                line_beyond;      // the frame in the panel has no such line

  logic [4:0]          read_slot;
  logic                read_lap;
  logic signed [12:0] read_distance;    // host lines completed past the read pointer
  logic                read_at_write;    // panel and host on the same line
  logic                read_ahead;       // panel ahead of the host
  logic                line_passed;      // panel passes a slot that is not full
  logic                line_started;
  logic                read_busy;
  logic [4:0]          read_line_slot;
  logic [11:0]         read_macro;
  logic [7:0]          read_index;
  logic [7:0]          read_last_index;
  logic [1:0]          read_word;        // word within the segment
  logic                read_pending;
  logic                read_launch;
  logic                read_done;
  logic                request_slot_full;
  logic                request_line_held;
  logic                request_grant;

  logic                stage1_valid;
  logic                stage1_grey;
  logic                stage1_first;
  logic [11:0]         stage1_macro;
  logic                stage2_valid;
  logic                stage2_grey;
  logic                stage2_first;
  logic [11:0]         stage2_macro;
  logic [63:0]         read_select;
  (* keep *) logic [63:0] group_select [3];  // kept, so synthesis does not regroup the macros
  logic [63:0]         read_data [12];

  logic                launch_wen;
  logic                launch_ren;
  logic [11:0]         launch_men;
  logic [8:0]          launch_addr;
  logic [63:0]         launch_data;

  logic                launch_bist_en;
  logic [11:0]         launch_bist_men;
  logic                launch_bist_wen;
  logic                launch_bist_ren;
  logic [8:0]          launch_bist_addr;
  logic                launch_bist_invert;
  logic                launch_bist_checker;

  // PORT PHASE AND BIST SUPPRESSION
  // fbc_mbist raises busy a cycle ahead of bist_active, which covers the
  // cycle before the A_BIST_EN change. The functional port also stays idle
  // for two cycles after bist_active falls, whatever busy does then. The
  // block is registered here from busy's next value, so that the half-cycle
  // paths into the launch registers start beside them and not in fbc_mbist.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_cycle <= 1'b1;
      active_delay <= 1'b0;
      access_blocked <= 1'b0;
    end else begin
      write_cycle <= !write_cycle;
      active_delay <= bist_active;
      access_blocked <= bist_busy_next || bist_active || active_delay;
    end
  end

  // WRITE SIDE
  assign word_accept = word_valid && !access_blocked;
  assign word_shown = word_sof ? tim_valid : frame_shown;
  assign word_extra = word_sof ? tim_v_active == '0 : lines_done >= frame_v_active;
  assign early_take = frame_take && frame_early;
  assign word_slot_free = !slot_full[write_slot] || early_take;
  assign word_live = word_sol ? word_shown && !word_extra && word_slot_free && (word_sof || !slot_skipped[write_slot])
                              : write_live;
  assign word_index = word_sol ? 8'd0 : write_index;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_slot <= '0;
      write_lap <= 1'b0;
      write_open <= 1'b0;
      write_macro <= 12'd1;
      write_index <= '0;
      write_live <= 1'b0;
      frame_shown <= 1'b0;
      lines_done <= '0;
      overflow <= 1'b0;
    end else begin
      if (word_valid) begin
        write_index <= word_index + 8'd1;
        write_live <= word_live && word_accept && !word_eol;
        write_open <= !word_eol;
        if (word_sof) begin
          frame_shown <= tim_valid;
        end
        if (line_overflow) begin
          overflow <= 1'b1;
        end
      end else if (access_blocked) begin
        write_live <= 1'b0;
      end

      // The panel has passed the slot that is being written, so that line
      // must not become full and be read a whole buffer late.
      if (line_passed && line_started) begin
        write_live <= 1'b0;
      end

      if (word_valid && word_sof) begin
        lines_done <= '0;
      end else if (word_valid && word_eol && lines_done != 12'hfff) begin
        lines_done <= lines_done + 12'd1;
      end

      if (word_valid && word_eol) begin
        if (write_slot == 5'(SLOTS - 1)) begin
          write_slot <= '0;
          write_lap <= !write_lap;
          write_macro <= 12'd1;
        end else begin
          write_slot <= write_slot + 5'd1;
          if (write_slot[0]) begin
            write_macro <= {write_macro[10:0], 1'b0};
          end
        end
      end
    end
  end

  // WRITE QUEUE
  // One entry is enough, because a word arrives at most every other cycle
  // and the entry always drains in the next even cycle.
  assign write_launch = write_cycle && queue_valid && !access_blocked;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_valid <= 1'b0;
    end else if (word_accept && word_live) begin
      queue_valid <= 1'b1;
    end else if (write_cycle || access_blocked) begin
      queue_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (word_accept && word_live) begin
      queue_data <= word_data;
      queue_addr <= {write_slot[0], word_index};
      queue_macro <= write_macro;
    end
  end

  // FRAME RECORD
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      record_pending <= 1'b0;
      record_first_slot <= '0;
      record_first_lap <= 1'b0;
      frame_width <= '0;
      frame_h_total <= '0;
      frame_h_sync <= '0;
      frame_h_start <= '0;
      frame_v_sync <= '0;
      frame_v_start <= '0;
      frame_v_active <= '0;
    end else if (word_valid && word_sof) begin
      record_pending <= tim_valid && !await_record && !early_take;
      record_first_slot <= write_slot;
      record_first_lap <= write_lap;
      frame_width <= cfg_width;
      frame_h_total <= tim_h_total;
      frame_h_sync <= tim_h_sync;
      frame_h_start <= tim_h_start;
      frame_v_sync <= tim_v_sync;
      frame_v_start <= tim_v_start;
      frame_v_active <= tim_v_active;
    end else if (frame_take) begin
      record_pending <= 1'b0;
    end
  end

  // PANEL START
  // A panel frame is due when the host starts line offset + 1 of its frame, counting the line of the
  // VSYNC rise as line 0, or at the next line 0 if the frame has fewer lines. The offset can drop at
  // the first pixel below a line already passed, so any later line start is due as well. A due frame
  // whose first pixel has not come yet, or comes in the cycle of the start, starts early on the host's
  // measured line length and takes its record with that pixel, so a long back porch does not add to
  // the lag.
  assign due_line = host_line && host_line_index >= cfg_offset && !due_fired;
  assign early_allowed = record_seen && !sof_in_frame;
  assign frame_ready = start_due && (record_pending || early_allowed);
  assign frame_early = !record_pending;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      host_line_index <= '0;
      due_fired <= 1'b0;
      start_due <= 1'b0;
      sof_in_frame <= 1'b0;
      record_seen <= 1'b0;
    end else begin
      if (host_frame) begin
        host_line_index <= '0;
        due_fired <= 1'b0;
        sof_in_frame <= 1'b0;
      end else begin
        if (host_line && host_line_index != 5'd31) begin
          host_line_index <= host_line_index + 5'd1;
        end
        if (due_line) begin
          due_fired <= 1'b1;
        end
      end

      if (word_valid && word_sof) begin
        sof_in_frame <= 1'b1;
        record_seen <= 1'b1;
      end

      // A due survives line 0 only with a record to show. The take of an earlier frame's record
      // leaves the due of a host frame that has made its own, and a record replaced before the
      // panel took it takes its due along unless the new frame has made its own.
      if (due_line) begin
        start_due <= 1'b1;
      end else if (host_frame) begin
        start_due <= !frame_take && record_pending && (start_due || !due_fired);
      end else if (frame_take) begin
        start_due <= record_pending && !sof_in_frame && due_fired;
      end else if (word_valid && word_sof && record_pending) begin
        start_due <= start_due && due_fired;
      end
    end
  end

  // LATE FRAME
  // A frame that has lost a line as an overflow gives way at the next due, so that its lag does not
  // carry into the frames after it. A frame whose lines the buffer holds runs to its end. Drops are
  // counted for the host frame being written, which is the newest record's, and reach the panel's
  // frame at its take or, while it is that host frame, as they happen.
  assign line_overflow = word_valid && word_sol && word_shown && !word_extra && !word_slot_free;
  assign next_sof = word_valid && word_sof && !await_record;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_dropped <= 1'b0;
      panel_own <= 1'b0;
      frame_late <= 1'b0;
    end else begin
      if (word_valid && word_sof) begin
        write_dropped <= line_overflow;
      end else if (line_overflow) begin
        write_dropped <= 1'b1;
      end

      if (frame_take) begin
        panel_own <= frame_early || !(word_valid && word_sof);
        frame_late <= (!frame_early && write_dropped) || (line_overflow && (frame_early || !word_sof));
      end else begin
        if (next_sof) begin
          panel_own <= 1'b0;
        end
        if (line_overflow && panel_own && !next_sof) begin
          frame_late <= 1'b1;
        end
      end
    end
  end

  // HOST LINE LENGTH
  // Two line periods in core cycles, rounded to host_pclk cycles at core_clk/2. The sum of two takes
  // out the synchronizer's one-cycle uncertainty at the middle line start. A due comes at line 2 at
  // the earliest, so both lines belong to the due frame. The last line alone is taken where it is
  // shorter, so that a drop of the line length reaches the panel one line after the host's first
  // short line. The length reads zero until two whole lines have been counted since reset, since the
  // count before the first line start is not a line.
  assign host_two_lines = 12'((15'(host_line_cycles) + 15'(host_line_before) + 15'd2) >> 2);
  assign host_last_line = 13'((14'(host_line_cycles) + 14'd1) >> 1);
  assign host_length = 13'(host_two_lines) < host_last_line ? host_two_lines : 12'(host_last_line);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      host_line_cycles <= '0;
      host_line_before <= '0;
      host_h_total <= '0;
      host_starts <= '0;
    end else if (host_frame || host_line) begin
      host_line_cycles <= 13'd1;
      host_line_before <= host_line_cycles;
      host_h_total <= host_starts == 2'd2 ? host_length : '0;
      if (host_starts != 2'd2) begin
        host_starts <= host_starts + 2'd1;
      end
    end else if (host_line_cycles != 13'h1fff) begin
      host_line_cycles <= host_line_cycles + 13'd1;
    end
  end

  // FRAME IN THE PANEL
  // A host frame's line count is known from the host's next line 0, which comes at least v_start
  // lines before that frame's first pixel. A frame started early is the host's current frame, and the
  // first record after its take is its own. A frame taken on its record is the newest record's frame,
  // which may have ended already.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      record_ended <= 1'b0;
      record_lines <= '0;
    end else if (word_valid && word_sof) begin
      record_ended <= 1'b0;
    end else if (host_frame_end && !record_ended) begin
      record_ended <= 1'b1;
      record_lines <= host_lines;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      await_record <= 1'b0;
      record_load <= 1'b0;
      end_known <= 1'b0;
      frame_lines <= '0;
      read_count <= '0;
    end else begin
      record_load <= word_valid && word_sof && (await_record ? !frame_take : early_take);
      if (frame_take) begin
        await_record <= frame_early && !(word_valid && word_sof);
        end_known <= !frame_early && (record_ended || host_frame_end);
        frame_lines <= record_ended ? record_lines : host_lines;
        read_count <= '0;
      end else begin
        if (word_valid && word_sof) begin
          await_record <= 1'b0;
        end
        if (host_frame_end && !end_known) begin
          end_known <= 1'b1;
          frame_lines <= host_lines;
        end
        if (line_request && read_count != 12'hfff) begin
          read_count <= read_count + 12'd1;
        end
      end
    end
  end

  assign line_beyond = end_known && read_count >= frame_lines;
  assign frame_done = line_beyond;

  // LINE REQUESTS
  // A slot holds the panel's line only with the lap of the read pointer, because a line dropped as
  // an overflow leaves its slot to the line before it and then to the line a buffer later.
  assign request_slot_full = slot_full[read_slot] && slot_lap[read_slot] == read_lap;
  assign request_line_held = request_slot_full && !line_beyond;
  assign request_grant = request_line_held && !read_busy && !decoder_busy && !access_blocked;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_slot <= '0;
      read_lap <= 1'b0;
      line_grant <= 1'b0;
      underflow <= 1'b0;
    end else begin
      line_grant <= line_request && request_grant;
      if (line_request && !request_grant) begin
        underflow <= 1'b1;
      end

      if (frame_take && frame_early) begin
        read_slot <= write_slot;
        read_lap <= write_lap;
      end else if (frame_take || record_load) begin
        read_slot <= record_first_slot;
        read_lap <= record_first_lap;
      end else if (line_request) begin
        if (read_slot == 5'(SLOTS - 1)) begin
          read_slot <= '0;
          read_lap <= !read_lap;
        end else begin
          read_slot <= read_slot + 5'd1;
        end
      end
    end
  end

  // PASSED SLOTS
  // The distance orders the two pointers at any lag, where the lap bits hold only within 24 lines. A
  // pointer set to the record's first slot stands lines_done lines behind the write pointer. A line
  // starting in the cycle of the pass counts as started, because its first word is already accepted.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_distance <= '0;
    end else if (early_take) begin
      read_distance <= 13'(word_valid && word_eol);
    end else if (frame_take || record_load) begin
      read_distance <= $signed({1'b0, lines_done}) + 13'(word_valid && word_eol);
    end else if (word_valid && word_eol && !line_request && read_distance != 13'sd4095) begin
      read_distance <= read_distance + 13'sd1;
    end else if (line_request && !(word_valid && word_eol) && read_distance != -13'sd4096) begin
      read_distance <= read_distance - 13'sd1;
    end
  end

  assign line_passed = line_request && !request_slot_full && !line_beyond;
  assign read_at_write = read_distance == 13'sd0;
  assign read_ahead = read_distance < 13'sd0;
  assign line_started = read_at_write && (write_open || (word_valid && word_sol));

  // A skipped mark is not cleared by BIST, since the line it drops would
  // otherwise be read a buffer late after the run. A new host frame clears
  // the marks as well, because the lines they wait for can no longer come.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_skipped <= '0;
    end else if (frame_take || (word_valid && word_sof)) begin
      slot_skipped <= '0;
    end else begin
      if (word_valid && word_sol) begin
        slot_skipped[write_slot] <= 1'b0;
      end
      if (line_passed && (read_ahead || (read_at_write && !line_started))) begin
        slot_skipped[read_slot] <= 1'b1;
      end
    end
  end

  // READ SIDE
  assign read_launch = !write_cycle && read_pending;
  assign read_done = read_launch && read_busy && read_index == read_last_index;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_busy <= 1'b0;
      read_line_slot <= '0;
      read_macro <= '0;
      read_index <= '0;
      read_last_index <= '0;
      read_word <= '0;
      read_pending <= 1'b0;
    end else begin
      if (line_request && request_grant) begin
        read_busy <= 1'b1;
        read_line_slot <= read_slot;
        read_macro <= 12'd1 << read_slot[4:1];
        read_index <= '0;
        read_last_index <= {line_segments, 1'b0} + {1'b0, line_segments} - 8'd1;
        read_word <= '0;
      end else if (read_launch) begin
        read_index <= read_index + 8'd1;
        read_word <= read_word == 2'd2 ? 2'd0 : read_word + 2'd1;
        if (read_done) begin
          read_busy <= 1'b0;
        end
      end

      if (fetch) begin
        read_pending <= 1'b1;
      end else if (read_launch) begin
        read_pending <= 1'b0;
      end
    end
  end

  // SLOT FLAGS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_full <= '0;
      slot_new <= '0;
      slot_lap <= '0;
    end else if (access_blocked) begin
      slot_full <= '0;
      slot_new <= '0;
    end else begin
      // A take empties the slots of earlier host frames, and an early take
      // empties them all. A frame whose record is replaced before the panel
      // takes it will not be shown, so its lines are dropped at once to keep
      // their slots free for the new frame.
      if (frame_take) begin
        slot_full <= frame_early ? '0 : slot_full & slot_new;
      end else if (word_valid && word_sof && record_pending) begin
        slot_full <= slot_full & ~slot_new;
      end
      if (word_valid && word_sof) begin
        slot_new <= '0;
      end

      // The slot is marked when its last word is queued, one or two cycles
      // before the write, so that every line is marked before the first word
      // of the next frame can arrive.
      if (word_accept && word_live && word_eol) begin
        slot_full[write_slot] <= 1'b1;
        slot_new[write_slot] <= 1'b1;
        slot_lap[write_slot] <= write_lap;
      end
      if (read_done) begin
        slot_full[read_line_slot] <= 1'b0;
      end
      // A line held in its slot that could not be granted is dropped.
      if (line_request && request_line_held && !request_grant) begin
        slot_full[read_slot] <= 1'b0;
      end
    end
  end

  // FUNCTIONAL LAUNCH REGISTERS
  always_ff @(negedge clk) begin
    launch_wen <= write_cycle;
    launch_ren <= !write_cycle;
    launch_data <= queue_data;
    if (write_cycle) begin
      launch_addr <= queue_addr;
      launch_men <= write_launch ? queue_macro : 12'd0;
    end else begin
      launch_addr <= {read_line_slot[0], read_index};
      launch_men <= read_launch && read_busy && !access_blocked ? read_macro : 12'd0;
    end
  end

  // BIST LAUNCH REGISTERS
  // A_BIST_EN has no reset. It follows bist_active only while the launched
  // BIST enables are low, because fbc_mbist clears bist_active
  // asynchronously and the macro that was accessed at the last edge must
  // see no change before the next one.
  always_ff @(negedge clk) begin
    launch_bist_men <= bist_men;
    launch_bist_wen <= bist_wen;
    launch_bist_ren <= bist_ren;
    launch_bist_addr <= bist_addr;
    launch_bist_invert <= bist_invert;
    launch_bist_checker <= bist_checker;
    if (launch_bist_men == 12'd0) begin
      launch_bist_en <= bist_active;
    end
  end

  // READ PIPELINE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage1_valid <= 1'b0;
      stage2_valid <= 1'b0;
      fetch_valid <= 1'b0;
    end else begin
      stage1_valid <= read_launch;
      stage2_valid <= stage1_valid;
      fetch_valid <= stage2_valid;
    end
  end

  always_ff @(posedge clk) begin
    stage1_grey <= !read_busy || access_blocked;
    stage1_first <= read_word == 2'd0;
    stage1_macro <= read_macro;
    stage2_grey <= stage1_grey;
    stage2_first <= stage1_first;
    stage2_macro <= stage1_macro;
  end

  // Each channel's four macros are combined before their data leaves the channel, so one 64-bit bus
  // and not four crosses the macro rows. The groups follow the floorplan's slot map.
  always_comb begin
    for (int g = 0; g < 3; g++) begin
      group_select[g] = '0;
      for (int m = 0; m < 12; m++) begin
        if (READ_GROUP[12 * g + m]) begin
          group_select[g] = group_select[g] | (read_data[m] & {64{stage2_macro[m]}});
        end
      end
    end
    read_select = group_select[0] | group_select[1] | group_select[2];
  end

  always_ff @(posedge clk) begin
    if (stage2_valid) begin
      if (stage2_grey) begin
        fetch_data <= stage2_first ? GREY_SEGMENT : 64'd0;
      end else begin
        fetch_data <= read_select;
      end
    end
  end

  // MACROS
  for (genvar m = 0; m < 12; m++) begin : g_macro
    fbc_sram u_sram (
      .clk            (clk),
      .rst_n          (rst_n),
      .test_mode      (test_mode),
      .men            (launch_men[m]),
      .wen            (launch_wen),
      .ren            (launch_ren),
      .addr           (launch_addr),
      .wdata          (launch_data),
      .rdata          (read_data[m]),
      .bist_en        (launch_bist_en),
      .bist_men       (launch_bist_men[m]),
      .bist_wen       (launch_bist_wen),
      .bist_ren       (launch_bist_ren),
      .bist_addr      (launch_bist_addr),
      .bist_invert    (launch_bist_invert),
      .bist_checker   (launch_bist_checker),
      .bist_clear     (bist_clear),
      .bist_fail      (bist_fail[m]),
      .bist_fail_addr (bist_fail_addr[9*m +: 9])
    );
  end

  // ASSERTIONS
  assert property (@(posedge clk) disable iff (!rst_n) !(word_valid && queue_valid && !write_cycle))
    else $error("encoder word while the write queue is held");
  assert property (@(posedge clk) disable iff (!rst_n) !(fetch && read_pending && write_cycle))
    else $error("decoder fetch while a read is held");
  assert property (@(posedge clk) disable iff (!rst_n) !bist_active || ($past(bist_busy) && bist_busy))
    else $error("bist_active without busy in this and the previous cycle");
  assert property (@(posedge clk) disable iff (!rst_n)
      access_blocked == (bist_busy || $past(bist_active) || $past(bist_active, 2)))
    else $error("access block differs from busy and the last two cycles of bist_active");

endmodule
