// Per-channel frame queues in the frame buffer and the egress word scheduler.
module mcp_queue_manager #(
  parameter int ENGINES = 2
) (
  input  logic                   clk_d4,
  input  logic                   reset_frame,
  input  logic                   test_enable,
  input  logic [2*ENGINES-1:0]   record_valid,
  input  logic [5*ENGINES-1:0]   record_channel,
  input  logic [128*ENGINES-1:0] record_data,
  input  logic [8*ENGINES-1:0]   record_count,
  input  logic [2*ENGINES-1:0]   record_sof,
  input  logic [2*ENGINES-1:0]   record_eof,
  input  logic [6*ENGINES-1:0]   record_status,
  output logic [ENGINES-1:0]     record_ready,
  output logic                   frame_ram0_enable,
  output logic                   frame_ram0_write_enable,
  output logic [7:0]             frame_ram0_address,
  output logic [63:0]            frame_ram0_write_data,
  input  logic [63:0]            frame_ram0_read_data,
  output logic                   frame_ram1_enable,
  output logic                   frame_ram1_write_enable,
  output logic [7:0]             frame_ram1_address,
  output logic [63:0]            frame_ram1_write_data,
  input  logic [63:0]            frame_ram1_read_data,
  output logic                   descriptor_enable,
  output logic                   descriptor_write_enable,
  output logic [7:0]             descriptor_address,
  output logic [31:0]            descriptor_write_data,
  input  logic [31:0]            descriptor_read_data,
  output logic                   egress_valid,
  output logic [63:0]            egress_data,
  output logic [4:0]             egress_channel,
  output logic                   egress_sof,
  output logic                   egress_eof,
  output logic [2:0]             egress_bytes,
  output logic [2:0]             egress_status,
  input  logic                   egress_credit,
  output logic                   buffer_drop_strobe,
  output logic [4:0]             buffer_drop_channel,
  output logic                   sweep_done
);

  localparam int CHANNELS = 32;
  localparam int CREDITS = 4;

  // Descriptor fields, as in the descriptor memory
  localparam int D_NEXT = 0;
  localparam int D_END = 7;
  localparam int D_LAST = 8;
  localparam int D_BYTES = 10;
  localparam int D_STATUS = 22;
  localparam int D_FIRST = 25;
  localparam int D_START = 26;

  // CHANNEL STATE
  logic [CHANNELS-1:0] open_q;               // frame of the channel is being stored
  logic [CHANNELS-1:0] tail_valid_q;         // channel holds pages
  logic [6:0]          tail_page_q [CHANNELS];
  logic [2:0]          tail_count_q [CHANNELS];   // words stored in the tail page, 0 to 4
  logic [11:0]         tail_bytes_q [CHANNELS];
  logic [CHANNELS-1:0] tail_first_q;
  logic [CHANNELS-1:0] tail_start_q;
  logic [CHANNELS-1:0] tail_end_q;
  logic [2:0]          tail_status_q [CHANNELS];
  logic [6:0]          head_page_q [CHANNELS];
  logic [1:0]          head_index_q [CHANNELS];
  logic [CHANNELS-1:0] head_on_tail_q;
  logic [CHANNELS-1:0] head_ready_q;         // descriptor copy loaded
  logic [26:0]         head_descriptor_q [CHANNELS];

  // INPUT BUFFERS
  logic [ENGINES-1:0]  front_valid;
  logic [4:0]          front_channel [ENGINES];
  logic [63:0]         front_data [ENGINES];
  logic [3:0]          front_count [ENGINES];
  logic [ENGINES-1:0]  front_sof;
  logic [ENGINES-1:0]  front_eof;
  logic [2:0]          front_status [ENGINES];
  logic [ENGINES-1:0]  front_take;
  logic [31:0]         data_waiting [ENGINES];
  logic [31:0]         end_waiting [ENGINES];

  for (genvar e = 0; e < ENGINES; e++) begin : g_input
    mcp_queue_input u_input (
      .clk_d4         (clk_d4),
      .reset          (reset_frame),
      .test_enable    (test_enable),
      .enable         (sweep_done),
      .record_valid   (record_valid[2*e +: 2]),
      .record_channel (record_channel[5*e +: 5]),
      .record_data    (record_data[128*e +: 128]),
      .record_count   (record_count[8*e +: 8]),
      .record_sof     (record_sof[2*e +: 2]),
      .record_eof     (record_eof[2*e +: 2]),
      .record_status  (record_status[6*e +: 6]),
      .record_ready   (record_ready[e]),
      .front_valid    (front_valid[e]),
      .front_channel  (front_channel[e]),
      .front_data     (front_data[e]),
      .front_count    (front_count[e]),
      .front_sof      (front_sof[e]),
      .front_eof      (front_eof[e]),
      .front_status   (front_status[e]),
      .front_take     (front_take[e]),
      .data_waiting   (data_waiting[e]),
      .end_waiting    (end_waiting[e])
    );
  end

  // EGRESS ELIGIBILITY
  // A channel's newest word on the tail page waits until its frame ends or a record with bytes of
  // the same frame is at the input. An end record without bytes at the input keeps it waiting,
  // because that record will mark it as the last word.
  logic [CHANNELS-1:0] continued;
  logic [CHANNELS-1:0] eligible;
  logic [2:0]          credits;
  logic [CHANNELS-1:0] read_request;
  logic [CHANNELS-1:0] read_grant;
  logic                read_go;

  always_comb begin
    logic [CHANNELS-1:0] any_data;
    logic [CHANNELS-1:0] any_end;
    any_data = '0;
    any_end = '0;
    for (int e = 0; e < ENGINES; e++) begin
      any_data = any_data | data_waiting[e];
      any_end = any_end | end_waiting[e];
    end
    continued = any_data & ~any_end;
  end

  always_comb begin
    for (int c = 0; c < CHANNELS; c++) begin
      logic [2:0] index;
      logic       stored;
      logic       newest;
      index = {1'b0, head_index_q[c]};
      stored = (index < tail_count_q[c]);
      newest = ((index + 3'd1) == tail_count_q[c]);
      if (head_on_tail_q[c]) begin
        eligible[c] = tail_valid_q[c] && stored && (!newest || tail_end_q[c] || continued[c]);
      end else begin
        eligible[c] = tail_valid_q[c] && head_ready_q[c];
      end
    end
  end

  assign read_request = (credits != 3'd0) ? eligible : '0;

  mcp_queue_arbiter #(
    .WIDTH (CHANNELS)
  ) u_egress_arbiter (
    .clk_d4  (clk_d4),
    .reset   (reset_frame),
    .request (read_request),
    .advance (read_go),
    .grant   (read_grant)
  );

  // READ SIDE
  logic [4:0]  read_channel;
  logic        read_on_tail;
  logic [6:0]  read_page;
  logic [1:0]  read_index;
  logic [26:0] read_descriptor;
  logic        read_ready;
  logic [6:0]  read_tail_page;
  logic [1:0]  read_tail_count;
  logic [11:0] read_tail_bytes;
  logic        read_tail_first;
  logic        read_tail_start;
  logic        read_tail_end;
  logic [2:0]  read_tail_status;
  logic        view_first;
  logic        view_start;
  logic        view_end;
  logic [1:0]  view_last;
  logic [11:0] view_bytes;
  logic [2:0]  view_status;
  logic        read_bank;
  logic [7:0]  read_address;
  logic        read_sof;
  logic        read_eof;
  logic [2:0]  read_bytes;
  logic        page_done;
  logic        read_reuse;
  logic        read_empty;
  logic        read_move;
  logic        read_release;
  logic [6:0]  next_head_page;
  logic [1:0]  next_head_index;
  logic        next_head_on_tail;
  logic        next_head_ready;

  assign read_go = (read_grant != '0);

  always_comb begin
    read_channel = 5'd0;
    for (int c = 0; c < CHANNELS; c++) begin
      if (read_grant[c]) begin
        read_channel = read_channel | 5'(c);
      end
    end
  end

  // Channel state of the grant, selected by the one-hot grant
  always_comb begin
    read_on_tail = |(read_grant & head_on_tail_q);
    read_ready = |(read_grant & head_ready_q);
    read_tail_first = |(read_grant & tail_first_q);
    read_tail_start = |(read_grant & tail_start_q);
    read_tail_end = |(read_grant & tail_end_q);
    read_page = '0;
    read_index = '0;
    read_descriptor = '0;
    read_tail_page = '0;
    read_tail_count = '0;
    read_tail_bytes = '0;
    read_tail_status = '0;
    for (int c = 0; c < CHANNELS; c++) begin
      read_page = read_page | ({7{read_grant[c]}} & head_page_q[c]);
      read_index = read_index | ({2{read_grant[c]}} & head_index_q[c]);
      read_descriptor = read_descriptor | ({27{read_grant[c]}} & head_descriptor_q[c]);
      read_tail_page = read_tail_page | ({7{read_grant[c]}} & tail_page_q[c]);
      read_tail_count = read_tail_count | ({2{read_grant[c]}} & tail_count_q[c][1:0]);
      read_tail_bytes = read_tail_bytes | ({12{read_grant[c]}} & tail_bytes_q[c]);
      read_tail_status = read_tail_status | ({3{read_grant[c]}} & tail_status_q[c]);
    end
  end

  // On the tail page the word's state comes from the tail flops, elsewhere from the descriptor copy.
  assign view_first = read_on_tail ? read_tail_first : read_descriptor[D_FIRST];
  assign view_start = read_on_tail ? read_tail_start : read_descriptor[D_START];
  assign view_end = read_on_tail ? read_tail_end : read_descriptor[D_END];
  assign view_last = read_on_tail ? (read_tail_count - 2'd1) : read_descriptor[D_LAST +: 2];
  assign view_bytes = read_on_tail ? read_tail_bytes : read_descriptor[D_BYTES +: 12];
  assign view_status = read_on_tail ? read_tail_status : read_descriptor[D_STATUS +: 3];

  assign read_bank = view_first ^ read_index[0];
  assign read_address = {read_page, read_index[1]};
  assign read_sof = view_start && (read_index == 2'd0);
  assign read_eof = view_end && (read_index == view_last);
  assign read_bytes = view_bytes[3*read_index +: 3];

  // Reading the last word of an open frame's tail page keeps the page for the channel, which
  // restarts it at word 0. A record with bytes of that frame is at the input, and it then never
  // needs a new page, so the buffer-full cut always finds its newest word still stored.
  assign page_done = read_eof || (read_index == 2'd3);
  assign read_reuse = read_go && read_on_tail && page_done && !read_eof;
  assign read_empty = read_go && read_on_tail && read_eof;
  assign read_move = read_go && !read_on_tail && page_done;
  assign read_release = read_go && page_done && !read_reuse;

  assign next_head_page = read_move ? read_descriptor[D_NEXT +: 7] : read_page;
  assign next_head_index = page_done ? 2'd0 : (read_index + 2'd1);
  assign next_head_on_tail = read_move ? (read_descriptor[D_NEXT +: 7] == read_tail_page) : read_on_tail;
  assign next_head_ready = read_move ? 1'b0 : read_ready;

  // FREE PAGES
  logic        write_alloc;
  logic [6:0]  allocate_page;
  logic        page_available;
  logic        page_expected;
  logic        out_of_pages;
  logic        free_port_request;
  logic        free_port_write;
  logic [7:0]  free_port_address;
  logic [31:0] free_port_write_data;

  mcp_queue_free_pages u_free_pages (
    .clk_d4          (clk_d4),
    .reset           (reset_frame),
    .allocate        (write_alloc),
    .allocate_page   (allocate_page),
    .page_available  (page_available),
    .page_expected   (page_expected),
    .release_valid   (read_release),
    .release_page    (read_page),
    .port_request    (free_port_request),
    .port_write      (free_port_write),
    .port_address    (free_port_address),
    .port_write_data (free_port_write_data),
    .port_read_data  (descriptor_read_data),
    .sweep_done      (sweep_done)
  );

  // A page released at this edge reaches the buffer at the next one, so the record waits for it.
  assign out_of_pages = !page_available && !page_expected && !read_release;

  // DESCRIPTOR PORT SHARING
  // List work owns the port when it asks. Link writes and head reads take turns, so neither the
  // writer nor the egress starves on short frames.
  logic [CHANNELS-1:0] head_pending;
  logic [CHANNELS-1:0] head_grant;
  logic                head_first;
  logic                link_port_free;
  logic                head_read_go;
  logic [6:0]          head_read_page;
  logic                last_was_link;
  logic [CHANNELS-1:0] return_select;        // channel whose descriptor read returns now
  logic                write_link;

  always_comb begin
    for (int c = 0; c < CHANNELS; c++) begin
      head_pending[c] = tail_valid_q[c] && !head_on_tail_q[c] && !head_ready_q[c] && !return_select[c];
    end
  end

  mcp_queue_arbiter #(
    .WIDTH (CHANNELS)
  ) u_head_arbiter (
    .clk_d4  (clk_d4),
    .reset   (reset_frame),
    .request (head_pending),
    .advance (head_read_go),
    .grant   (head_grant)
  );

  always_comb begin
    head_read_page = '0;
    for (int c = 0; c < CHANNELS; c++) begin
      head_read_page = head_read_page | ({7{head_grant[c]}} & head_page_q[c]);
    end
  end

  assign head_first = (head_pending != '0) && last_was_link;
  assign link_port_free = !free_port_request && !head_first;
  assign head_read_go = (head_pending != '0) && !free_port_request && !write_link;

  always_ff @(posedge clk_d4) begin
    if (reset_frame) begin
      last_was_link <= 1'b0;
      return_select <= '0;
    end else begin
      if (write_link) begin
        last_was_link <= 1'b1;
      end else if (head_read_go) begin
        last_was_link <= 1'b0;
      end
      return_select <= head_read_go ? head_grant : '0;
    end
  end

  // WRITE CANDIDATES
  // Every engine's front record is classed against its channel: a frame start, a continuation with
  // bytes, an end without bytes, or a record of a frame that is not stored. A record waits for a page,
  // for the descriptor port or for its bank. The first word of a frame takes the bank the read leaves.
  logic               free_bank;
  logic [ENGINES-1:0] is_start;
  logic [ENGINES-1:0] is_data;
  logic [ENGINES-1:0] is_mark;
  logic [ENGINES-1:0] is_full;
  logic [ENGINES-1:0] is_reuse;
  logic [ENGINES-1:0] needs_alloc;
  logic [ENGINES-1:0] needs_link;
  logic [ENGINES-1:0] target_bank;
  logic [ENGINES-1:0] proceed;
  logic [ENGINES-1:0] engine_grant;
  logic [CHANNELS-1:0] front_select [ENGINES];
  logic               write_go;

  assign free_bank = read_go && !read_bank;

  always_comb begin
    for (int e = 0; e < ENGINES; e++) begin
      logic [CHANNELS-1:0] select;
      logic [2:0]          count;
      logic                same;
      logic                tail_kept;
      logic                wait_page;
      logic                wait_port;
      logic                wait_bank;
      select = CHANNELS'(1) << front_channel[e];
      front_select[e] = select;
      count = '0;
      for (int c = 0; c < CHANNELS; c++) begin
        count = count | ({3{select[c]}} & tail_count_q[c]);
      end
      same = |(select & read_grant);
      tail_kept = |(select & tail_valid_q) && !(same && read_empty);
      is_reuse[e] = same && read_reuse;
      is_full[e] = (count == 3'd4) && !is_reuse[e];
      is_start[e] = front_sof[e];
      is_data[e] = !front_sof[e] && |(select & open_q) && (front_count[e] != 4'd0);
      is_mark[e] = !front_sof[e] && |(select & open_q) && (front_count[e] == 4'd0);
      needs_alloc[e] = is_start[e] || (is_data[e] && is_full[e]);
      needs_link[e] = (is_start[e] && tail_kept) || (is_data[e] && is_full[e]);
      // A full page ends on an odd word, so the next page starts in the frame's first bank again
      target_bank[e] = is_start[e] ? free_bank : (|(select & tail_first_q) ^ count[0]);
      wait_page = needs_alloc[e] && !page_available && !out_of_pages;
      wait_port = needs_alloc[e] && needs_link[e] && page_available && !link_port_free;
      wait_bank = (is_start[e] || is_data[e]) && !(needs_alloc[e] && out_of_pages) &&
                  read_go && (target_bank[e] == read_bank);
      proceed[e] = front_valid[e] && !wait_page && !wait_port && !wait_bank;
    end
  end

  mcp_queue_arbiter #(
    .WIDTH (ENGINES)
  ) u_engine_arbiter (
    .clk_d4  (clk_d4),
    .reset   (reset_frame),
    .request (proceed),
    .advance (write_go),
    .grant   (engine_grant)
  );

  assign front_take = engine_grant;

  // WRITE SIDE
  logic [4:0]  write_channel;
  logic [CHANNELS-1:0] write_select;
  logic        old_tail_first;
  logic        old_tail_start;
  logic        old_tail_end;
  logic        old_open;
  logic [11:0] old_tail_bytes;
  logic [2:0]  old_tail_status;
  logic [63:0] write_record;
  logic [3:0]  write_count;
  logic        write_eof;
  logic [2:0]  write_record_status;
  logic        write_start;
  logic        write_data_record;
  logic        write_full;
  logic        write_reuse;
  logic        write_needs_alloc;
  logic        write_needs_link;
  logic        write_bank;
  logic        write_ram;
  logic        write_mark;
  logic        write_truncate;
  logic        write_drop;
  logic        write_tail;
  logic [6:0]  old_tail_page;
  logic [2:0]  old_tail_count;
  logic [2:0]  kept_count;
  logic        kept_start;
  logic [1:0]  write_index;
  logic [6:0]  write_page;
  logic [7:0]  write_address;
  logic [63:0] write_data;
  logic [26:0] link_descriptor;

  assign write_go = (engine_grant != '0);

  always_comb begin
    write_channel = 5'd0;
    write_select = '0;
    write_record = '0;
    write_count = 4'd0;
    write_eof = 1'b0;
    write_record_status = 3'd0;
    write_start = 1'b0;
    write_data_record = 1'b0;
    write_full = 1'b0;
    write_reuse = 1'b0;
    write_needs_alloc = 1'b0;
    write_needs_link = 1'b0;
    write_bank = 1'b0;
    write_mark = 1'b0;
    for (int e = 0; e < ENGINES; e++) begin
      if (engine_grant[e]) begin
        write_channel = write_channel | front_channel[e];
        write_select = write_select | front_select[e];
        write_record = write_record | front_data[e];
        write_count = write_count | front_count[e];
        write_eof = write_eof | front_eof[e];
        write_record_status = write_record_status | front_status[e];
        write_start = write_start | is_start[e];
        write_data_record = write_data_record | is_data[e];
        write_full = write_full | is_full[e];
        write_reuse = write_reuse | is_reuse[e];
        write_needs_alloc = write_needs_alloc | needs_alloc[e];
        write_needs_link = write_needs_link | needs_link[e];
        write_bank = write_bank | target_bank[e];
        write_mark = write_mark | is_mark[e];
      end
    end
  end

  assign write_ram = (write_start || write_data_record) && !(write_needs_alloc && out_of_pages);
  assign write_alloc = write_ram && write_needs_alloc;
  assign write_link = write_alloc && write_needs_link;
  assign write_drop = write_start && out_of_pages;
  assign write_truncate = write_data_record && write_full && out_of_pages;
  assign write_tail = write_ram || write_mark || write_truncate;

  always_comb begin
    old_tail_first = |(write_select & tail_first_q);
    old_tail_start = |(write_select & tail_start_q);
    old_tail_end = |(write_select & tail_end_q);
    old_open = |(write_select & open_q);
    old_tail_page = '0;
    old_tail_count = '0;
    old_tail_bytes = '0;
    old_tail_status = '0;
    for (int c = 0; c < CHANNELS; c++) begin
      old_tail_page = old_tail_page | ({7{write_select[c]}} & tail_page_q[c]);
      old_tail_count = old_tail_count | ({3{write_select[c]}} & tail_count_q[c]);
      old_tail_bytes = old_tail_bytes | ({12{write_select[c]}} & tail_bytes_q[c]);
      old_tail_status = old_tail_status | ({3{write_select[c]}} & tail_status_q[c]);
    end
  end

  assign kept_count = write_reuse ? 3'd0 : old_tail_count;
  assign kept_start = write_reuse ? 1'b0 : old_tail_start;

  assign write_index = write_needs_alloc ? 2'd0 : kept_count[1:0];
  assign write_page = write_needs_alloc ? allocate_page : old_tail_page;
  assign write_address = {write_page, write_index[1]};

  // Bytes past the count are cleared here, so the egress data needs no mask
  always_comb begin
    for (int b = 0; b < 8; b++) begin
      write_data[8*b +: 8] = (4'(b) < write_count) ? write_record[8*b +: 8] : 8'd0;
    end
  end

  assign link_descriptor = {
    old_tail_start,
    old_tail_first,
    old_tail_status,
    old_tail_bytes,
    old_tail_count[1:0] - 2'd1,
    old_tail_end,
    allocate_page
  };

  // NEW TAIL OF THE WRITTEN CHANNEL
  logic [6:0]  new_tail_page;
  logic [2:0]  new_tail_count;
  logic [11:0] new_tail_bytes;
  logic        new_tail_first;
  logic        new_tail_start;
  logic        new_tail_end;
  logic [2:0]  new_tail_status;
  logic        new_open;

  always_comb begin
    new_tail_page = old_tail_page;
    new_tail_count = kept_count;
    new_tail_bytes = old_tail_bytes;
    new_tail_first = old_tail_first;
    new_tail_start = kept_start;
    new_tail_end = old_tail_end;
    new_tail_status = old_tail_status;
    new_open = old_open;
    if (write_ram) begin
      if (write_needs_alloc) begin
        new_tail_page = allocate_page;
        new_tail_count = 3'd1;
        new_tail_bytes = {9'd0, write_count[2:0] - 3'd1};
        new_tail_start = write_start;
      end else begin
        new_tail_count = kept_count + 3'd1;
        // Each field is written at a constant index. A variable part-select write becomes a shift
        // with a negative offset in Yosys, which Verilator reads wrongly from the written netlist.
        for (int w = 0; w < 4; w++) begin
          if (write_index == 2'(w)) begin
            new_tail_bytes[3*w +: 3] = write_count[2:0] - 3'd1;
          end
        end
      end
      if (write_start) begin
        new_tail_first = write_bank;
      end
      new_tail_end = write_eof;
      new_tail_status = write_eof ? write_record_status : 3'd0;
      new_open = !write_eof;
    end
    if (write_mark) begin
      new_tail_end = 1'b1;
      new_tail_status = write_record_status;
      new_open = 1'b0;
    end
    if (write_truncate) begin
      new_tail_end = 1'b1;
      new_tail_status = 3'd5;
      new_open = 1'b0;
    end
  end

  // FRAME BUFFER PORTS
  logic write_bank0;
  logic write_bank1;

  assign write_bank0 = write_ram && !write_bank;
  assign write_bank1 = write_ram && write_bank;

  assign frame_ram0_enable = write_bank0 || (read_go && !read_bank);
  assign frame_ram0_write_enable = write_bank0;
  assign frame_ram0_address = write_bank0 ? write_address : read_address;
  assign frame_ram0_write_data = write_data;

  assign frame_ram1_enable = write_bank1 || (read_go && read_bank);
  assign frame_ram1_write_enable = write_bank1;
  assign frame_ram1_address = write_bank1 ? write_address : read_address;
  assign frame_ram1_write_data = write_data;

  // DESCRIPTOR PORT
  always_comb begin
    if (free_port_request) begin
      descriptor_enable = 1'b1;
      descriptor_write_enable = free_port_write;
      descriptor_address = free_port_address;
      descriptor_write_data = free_port_write_data;
    end else if (write_link) begin
      descriptor_enable = 1'b1;
      descriptor_write_enable = 1'b1;
      descriptor_address = {1'b0, old_tail_page};
      descriptor_write_data = {5'd0, link_descriptor};
    end else begin
      descriptor_enable = head_read_go;
      descriptor_write_enable = 1'b0;
      descriptor_address = {1'b0, head_read_page};
      descriptor_write_data = {5'd0, link_descriptor};
    end
  end

  // CHANNEL UPDATE
  // A channel's tail, head position and head descriptor each sit behind their own clock gate, which
  // opens only when that group loads, so the flops need no hold path.
  for (genvar c = 0; c < CHANNELS; c++) begin : g_channel
    logic read_here;
    logic write_here;
    logic return_here;
    logic base_on_tail;
    logic tail_from_write;
    logic tail_from_read;
    logic head_start;
    logic link_copy;
    logic tail_clock;
    logic position_clock;
    logic descriptor_clock;

    assign read_here = read_grant[c];
    assign write_here = write_go && write_select[c];
    assign return_here = return_select[c];
    assign base_on_tail = read_here ? next_head_on_tail : head_on_tail_q[c];
    assign tail_from_write = write_here && write_tail;
    assign tail_from_read = read_here && (read_reuse || read_empty);
    assign head_start = write_here && write_alloc && !write_link;
    assign link_copy = write_here && write_link && base_on_tail;

    mcp_clock_gate u_tail_gate (
      .clk         (clk_d4),
      .enable      (reset_frame || tail_from_write || tail_from_read),
      .test_enable (test_enable),
      .gated_clk   (tail_clock)
    );

    mcp_clock_gate u_position_gate (
      .clk         (clk_d4),
      .enable      (head_start || read_here),
      .test_enable (test_enable),
      .gated_clk   (position_clock)
    );

    mcp_clock_gate u_descriptor_gate (
      .clk         (clk_d4),
      .enable      (link_copy || return_here),
      .test_enable (test_enable),
      .gated_clk   (descriptor_clock)
    );

    // Tail
    // A read that empties the channel clears the valid bit. A read that keeps the page restarts it at
    // word 0 and leaves the frame open.
    logic        open;
    logic        tail_valid;
    logic [6:0]  tail_page;
    logic [2:0]  tail_count;
    logic [11:0] tail_bytes;
    logic        tail_first;
    logic        tail_start;
    logic        tail_end;
    logic [2:0]  tail_status;

    always_ff @(posedge tail_clock) begin
      if (reset_frame) begin
        tail_valid <= 1'b0;
        open <= 1'b0;
      end else begin
        tail_valid <= tail_from_write || !read_empty;
        open <= tail_from_write ? new_open : read_reuse;
      end
    end

    always_ff @(posedge tail_clock) begin
      tail_page <= tail_from_write ? new_tail_page : read_tail_page;
      tail_count <= tail_from_write ? new_tail_count : 3'd0;
      tail_bytes <= tail_from_write ? new_tail_bytes : 12'd0;
      tail_first <= tail_from_write ? new_tail_first : read_tail_first;
      tail_start <= tail_from_write && new_tail_start;
      tail_end <= tail_from_write && new_tail_end;
      tail_status <= tail_from_write ? new_tail_status : 3'd0;
    end

    // Head position
    logic [6:0]  head_page;
    logic [1:0]  head_index;

    always_ff @(posedge position_clock) begin
      head_page <= head_start ? allocate_page : next_head_page;
      head_index <= head_start ? 2'd0 : next_head_index;
    end

    // Head descriptor copy
    logic [26:0] head_descriptor;

    always_ff @(posedge descriptor_clock) begin
      head_descriptor <= return_here ? descriptor_read_data[26:0] : link_descriptor;
    end

    // Head flags
    logic head_on_tail;
    logic head_ready;

    always_ff @(posedge clk_d4) begin
      if (reset_frame) begin
        head_on_tail <= 1'b0;
        head_ready <= 1'b0;
      end else if (head_start) begin
        head_on_tail <= 1'b1;
        head_ready <= 1'b0;
      end else if (link_copy) begin
        head_on_tail <= 1'b0;
        head_ready <= 1'b1;
      end else if (read_here) begin
        head_on_tail <= next_head_on_tail;
        head_ready <= next_head_ready;
      end else if (return_here) begin
        head_ready <= 1'b1;
      end
    end

    assign open_q[c] = open;
    assign tail_valid_q[c] = tail_valid;
    assign tail_page_q[c] = tail_page;
    assign tail_count_q[c] = tail_count;
    assign tail_bytes_q[c] = tail_bytes;
    assign tail_first_q[c] = tail_first;
    assign tail_start_q[c] = tail_start;
    assign tail_end_q[c] = tail_end;
    assign tail_status_q[c] = tail_status;
    assign head_on_tail_q[c] = head_on_tail;
    assign head_ready_q[c] = head_ready;
    assign head_page_q[c] = head_page;
    assign head_index_q[c] = head_index;
    assign head_descriptor_q[c] = head_descriptor;
  end

  // EGRESS OUTPUTS
  // Data comes straight from the bank read at the last edge, the rest from these flops.
  logic egress_bank;

  always_ff @(posedge clk_d4) begin
    if (reset_frame) begin
      egress_valid <= 1'b0;
      egress_channel <= 5'd0;
      egress_sof <= 1'b0;
      egress_eof <= 1'b0;
      egress_bytes <= 3'd0;
      egress_status <= 3'd0;
      egress_bank <= 1'b0;
      credits <= 3'(CREDITS);
    end else begin
      egress_valid <= read_go;
      if (read_go) begin
        egress_channel <= read_channel;
        egress_sof <= read_sof;
        egress_eof <= read_eof;
        egress_bytes <= read_bytes;
        egress_status <= read_eof ? view_status : 3'd0;
        egress_bank <= read_bank;
      end
      credits <= credits - {2'd0, read_go} + {2'd0, egress_credit};
    end
  end

  assign egress_data = egress_bank ? frame_ram1_read_data : frame_ram0_read_data;

  // BUFFER DROPS
  always_ff @(posedge clk_d4) begin
    if (reset_frame) begin
      buffer_drop_strobe <= 1'b0;
      buffer_drop_channel <= 5'd0;
    end else begin
      buffer_drop_strobe <= write_go && write_drop;
      if (write_go && write_drop) begin
        buffer_drop_channel <= write_channel;
      end
    end
  end

endmodule
