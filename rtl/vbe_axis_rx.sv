// Input stream receiver and IN memory port control
//
// Every beat is registered at the ports, checked against the partition's
// enable, and pushed into a four-entry skid FIFO whose occupancy drives
// s_axis_tready a cycle ahead. The head of the FIFO is written into the
// circular queue of its tdest when that queue has room and no vbe_dist reads
// the same memory in that cycle. Stripes of a disabled partition are accepted
// and dropped here, and the first beat of every kept stripe carries the
// partition's width and height to vbe_dist.
module vbe_axis_rx (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,

  // stream in
  input  logic                s_axis_tvalid,
  output logic                s_axis_tready,
  input  logic [191:0]        s_axis_tdata,
  input  logic                s_axis_tlast,
  input  logic [6:0]          s_axis_tuser,
  input  logic [1:0]          s_axis_tdest,

  // configuration
  input  logic                cfg_valid,
  input  logic [3:0]          cfg_enable,
  input  logic [3:0][13:0]    cfg_width,
  input  logic [3:0][12:0]    cfg_height,
  output logic [3:0]          discarding,

  // queue pointers
  output logic [3:0][7:0]     write_ptr,
  input  logic [3:0][7:0]     read_ptr,

  // reads from vbe_dist
  input  logic [3:0]          read_request,
  input  logic [3:0][6:0]     read_addr,
  output logic [3:0]          read_grant,

  // IN memories
  output logic [1:0]          mem_ce,
  output logic [1:0]          mem_we,
  output logic [1:0][7:0]     mem_addr,
  output logic [255:0]        mem_wdata
);

  localparam int SKID_DEPTH = 4;
  localparam int WORD_W = 229;

  // port registers
  logic         tready_q;
  logic         in_valid;
  logic [191:0] in_data;
  logic         in_last;
  logic [6:0]   in_user;
  logic [1:0]   in_dest;
  logic         accept;

  assign s_axis_tready = tready_q && rst_n;
  assign accept = s_axis_tvalid && s_axis_tready;

  always_ff @(posedge clk) begin
    in_data <= s_axis_tdata;
    in_last <= s_axis_tlast;
    in_user <= s_axis_tuser;
    in_dest <= s_axis_tdest;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= accept;
    end
  end

  // stripe sampling and discard
  logic        first_beat;
  logic        dest_enabled;
  logic        drop;
  logic [13:0] stripe_width;
  logic [12:0] stripe_height;

  assign first_beat = in_user[0];
  assign dest_enabled = cfg_enable[in_dest];
  assign drop = first_beat ? !dest_enabled : discarding[in_dest];
  assign stripe_width = first_beat ? cfg_width[in_dest] : 14'd0;
  assign stripe_height = first_beat ? cfg_height[in_dest] : 13'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      discarding <= 4'h0;
    end else if (in_valid && first_beat) begin
      discarding[in_dest] <= !dest_enabled;
    end
  end

  // skid FIFO
  // The pointers are one-hot, so the head is an AND-OR of the four entries
  // instead of a multiplexer on each of the 229 bits.
  logic                                skid_push;
  logic                                skid_pop;
  logic [WORD_W-1:0]                   skid_word;
  logic [SKID_DEPTH-1:0]               skid_write_select;
  logic [SKID_DEPTH-1:0]               skid_read_select;
  logic [SKID_DEPTH-1:0][WORD_W-1:0]   skid_entries;
  logic [WORD_W-1:0]                   head;
  logic                                skid_empty;
  logic [2:0]                          skid_count;

  assign skid_push = in_valid && !drop;
  assign skid_word = {in_dest, stripe_height, stripe_width, in_user, in_last, in_data};

  for (genvar entry = 0; entry < SKID_DEPTH; entry++) begin : g_skid
    logic skid_clk;

    vbe_clock_gate u_gate (
      .clk     (clk),
      .enable  (skid_push && skid_write_select[entry]),
      .scan_en (scan_en),
      .gclk    (skid_clk)
    );

    always_ff @(posedge skid_clk) begin
      skid_entries[entry] <= skid_word;
    end
  end

  always_comb begin
    head = '0;
    for (int entry = 0; entry < SKID_DEPTH; entry++) begin
      head = head | (skid_entries[entry] & {WORD_W{skid_read_select[entry]}});
    end
  end

  assign skid_empty = (skid_count == 3'd0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      skid_write_select <= SKID_DEPTH'(1);
      skid_read_select <= SKID_DEPTH'(1);
      skid_count <= 3'd0;
    end else begin
      if (skid_push) begin
        skid_write_select <= {skid_write_select[SKID_DEPTH-2:0], skid_write_select[SKID_DEPTH-1]};
      end
      if (skid_pop) begin
        skid_read_select <= {skid_read_select[SKID_DEPTH-2:0], skid_read_select[SKID_DEPTH-1]};
      end
      skid_count <= skid_count + 3'(skid_push) - 3'(skid_pop);
    end
  end

  // Ready for the next cycle counts every beat that may still arrive: the one
  // in the port register, the one accepted now and the next one. After a core
  // reset we stay not ready until the first configuration copy has arrived,
  // so that no stripe is judged against reset values.
  logic [3:0] skid_reserved;

  assign skid_reserved = {1'b0, skid_count} + {3'd0, in_valid} + {3'd0, accept} + 4'd1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tready_q <= 1'b0;
    end else begin
      tready_q <= cfg_valid && (skid_reserved <= 4'(SKID_DEPTH));
    end
  end

  // read arbitration, reads ahead of writes
  logic [1:0] prefer_odd;
  logic [1:0] read_busy;

  always_comb begin
    for (int m = 0; m < 2; m++) begin
      read_grant[2*m] = read_request[2*m] && (!read_request[2*m+1] || !prefer_odd[m]);
      read_grant[2*m+1] = read_request[2*m+1] && (!read_request[2*m] || prefer_odd[m]);
      read_busy[m] = read_request[2*m] || read_request[2*m+1];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      prefer_odd <= 2'b00;
    end else begin
      for (int m = 0; m < 2; m++) begin
        if (read_busy[m]) begin
          prefer_odd[m] <= read_grant[2*m];
        end
      end
    end
  end

  // queue write
  // Room is worked out for every queue before the head's tdest is known, so
  // only a four-way select of one bit follows the skid read. A queue is full
  // when its pointers differ in the top bit alone.
  logic [1:0] head_dest;
  logic [3:0] queue_ready;

  always_comb begin
    for (int d = 0; d < 4; d++) begin
      queue_ready[d] = (write_ptr[d] != (read_ptr[d] ^ 8'h80)) && !read_busy[d / 2];
    end
  end

  assign head_dest = head[228:227];
  assign skid_pop = !skid_empty && queue_ready[head_dest];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_ptr <= '0;
    end else begin
      for (int d = 0; d < 4; d++) begin
        if (skid_pop && (head_dest == 2'(d))) begin
          write_ptr[d] <= write_ptr[d] + 8'd1;
        end
      end
    end
  end

  // memory pins
  always_comb begin
    for (int m = 0; m < 2; m++) begin
      mem_ce[m] = read_busy[m] || (skid_pop && (head_dest[1] == 1'(m)));
      mem_we[m] = !read_busy[m];
      if (read_grant[2*m+1]) begin
        mem_addr[m] = {1'b1, read_addr[2*m+1]};
      end else if (read_grant[2*m]) begin
        mem_addr[m] = {1'b0, read_addr[2*m]};
      end else begin
        mem_addr[m] = {head_dest[0], 7'(write_ptr[head_dest])};
      end
    end
  end

  assign mem_wdata = {29'd0, head[226:0]};

endmodule
