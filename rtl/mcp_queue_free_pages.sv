// Free-page buffer in flops, backed by the packed free list in the descriptor memory.
module mcp_queue_free_pages (
  input  logic        clk_d4,
  input  logic        reset,
  input  logic        allocate,
  output logic [6:0]  allocate_page,
  output logic        page_available,
  output logic        page_expected,    // list words remain or a list read is in flight
  input  logic        release_valid,
  input  logic [6:0]  release_page,
  output logic        port_request,     // owns the descriptor port this cycle
  output logic        port_write,
  output logic [7:0]  port_address,
  output logic [31:0] port_write_data,
  input  logic [31:0] port_read_data,
  output logic        sweep_done
);

  localparam int LIST_BASE = 128;
  localparam int SWEEP_WORDS = 30;

  logic [6:0] pages [8];
  logic [3:0] count;
  logic [4:0] list_read_pointer;
  logic [4:0] list_write_pointer;
  logic [5:0] list_words;
  logic       read_pending;
  logic [4:0] sweep_count;

  logic       sweeping;
  logic       write_request;
  logic       read_request;
  logic [3:0] after_allocate;
  logic [3:0] after_write;
  logic [3:0] after_read;
  logic [3:0] count_next;
  logic [6:0] pages_next [8];
  logic [3:0] lane;
  logic [31:0] sweep_data;

  // REQUESTS
  assign sweeping = !sweep_done;
  assign write_request = !sweeping && (count >= 4'd7);
  assign read_request = !sweeping && (count <= 4'd1) && !read_pending && (list_words != 6'd0);

  assign page_available = (count != 4'd0);
  assign page_expected = read_pending || (list_words != 6'd0);
  assign allocate_page = pages[count[2:0] - 3'd1];

  // DESCRIPTOR PORT
  // Sweep word k holds pages 4k+8 to 4k+11, so lane j is {k+2, j}.
  always_comb begin
    for (int j = 0; j < 4; j++) begin
      sweep_data[8*j +: 8] = {1'b0, sweep_count + 5'd2, j[1:0]};
    end
  end

  assign port_request = sweeping || write_request || read_request;
  assign port_write = sweeping || write_request;

  always_comb begin
    if (sweeping) begin
      port_address = 8'(LIST_BASE) | {3'b000, sweep_count};
    end else if (write_request) begin
      port_address = 8'(LIST_BASE) | {3'b000, list_write_pointer};
    end else begin
      port_address = 8'(LIST_BASE) | {3'b000, list_read_pointer};
    end
  end

  assign port_write_data = sweeping ? sweep_data :
                           {1'b0, pages[3], 1'b0, pages[2], 1'b0, pages[1], 1'b0, pages[0]};

  // BUFFER UPDATE
  // Order within a cycle: the allocation takes the top, a list write takes the bottom four, a list read
  // appends four, the released page goes on top. A list write and a list read never meet, because one
  // needs 7 pages or more and the other arrives with 2 or fewer.
  assign after_allocate = count - {3'b000, allocate};
  assign after_write = after_allocate - (write_request ? 4'd4 : 4'd0);
  assign after_read = after_write + (read_pending ? 4'd4 : 4'd0);
  assign count_next = after_read + {3'b000, release_valid};

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      if (write_request && (i < 4)) begin
        pages_next[i] = pages[i+4];
      end else begin
        pages_next[i] = pages[i];
      end
      lane = 4'(i) - after_write;
      if (read_pending && (4'(i) >= after_write) && (lane < 4'd4)) begin
        pages_next[i] = port_read_data[8*lane[1:0] +: 7];
      end
      if (release_valid && (4'(i) == after_read)) begin
        pages_next[i] = release_page;
      end
    end
  end

  always_ff @(posedge clk_d4) begin
    if (reset) begin
      for (int i = 0; i < 8; i++) begin
        pages[i] <= 7'(i);
      end
      count <= 4'd8;
    end else begin
      for (int i = 0; i < 8; i++) begin
        pages[i] <= pages_next[i];
      end
      count <= count_next;
    end
  end

  // LIST POINTERS AND SWEEP
  always_ff @(posedge clk_d4) begin
    if (reset) begin
      list_read_pointer <= 5'd0;
      list_write_pointer <= 5'(SWEEP_WORDS);
      list_words <= 6'(SWEEP_WORDS);
      read_pending <= 1'b0;
      sweep_count <= 5'd0;
      sweep_done <= 1'b0;
    end else begin
      if (write_request) begin
        list_write_pointer <= list_write_pointer + 5'd1;
        list_words <= list_words + 6'd1;
      end
      if (read_request) begin
        list_read_pointer <= list_read_pointer + 5'd1;
        list_words <= list_words - 6'd1;
      end
      read_pending <= read_request;
      if (sweeping) begin
        sweep_count <= sweep_count + 5'd1;
      end
      if (sweep_count == 5'(SWEEP_WORDS - 1)) begin
        sweep_done <= 1'b1;
      end
    end
  end

endmodule
