// Output stream sender and OUT memory port control
//
// Gather writes take an OUT memory ahead of our reads, round robin between the
// two partitions of a memory. We pick a partition with a complete beat round
// robin among those whose memory is free, capture the read data into a
// three-entry FIFO and move its head into the port register whenever that
// register is empty or its beat is taken. Reads are issued while the FIFO
// has room for the read in flight, which keeps one beat a cycle.
module vbe_axis_tx (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,

  // gather writes
  input  logic [3:0]          write_request,
  input  logic [3:0][6:0]     write_addr,
  input  logic [3:0][167:0]   write_data,
  output logic [3:0]          write_grant,

  // queue pointers
  input  logic [3:0][7:0]     write_ptr,
  output logic [3:0][7:0]     read_ptr,
  output logic [3:0]          queue_not_empty,

  // OUT memories
  output logic [1:0]          mem_ce,
  output logic [1:0]          mem_we,
  output logic [1:0][7:0]     mem_addr,
  output logic [1:0][255:0]   mem_wdata,
  input  logic [1:0][255:0]   mem_rdata,

  // stream out
  output logic                m_axis_tvalid,
  input  logic                m_axis_tready,
  output logic [159:0]        m_axis_tdata,
  output logic                m_axis_tlast,
  output logic [6:0]          m_axis_tuser,
  output logic [1:0]          m_axis_tdest
);

  localparam int BEAT_DEPTH = 3;

  // write arbitration
  logic [1:0] prefer_odd;
  logic [1:0] write_busy;

  always_comb begin
    for (int m = 0; m < 2; m++) begin
      write_grant[2*m] = write_request[2*m] && (!write_request[2*m+1] || !prefer_odd[m]);
      write_grant[2*m+1] = write_request[2*m+1] && (!write_request[2*m] || prefer_odd[m]);
      write_busy[m] = write_request[2*m] || write_request[2*m+1];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      prefer_odd <= 2'b00;
    end else begin
      for (int m = 0; m < 2; m++) begin
        if (write_busy[m]) begin
          prefer_odd[m] <= write_grant[2*m];
        end
      end
    end
  end

  // read selection
  logic [1:0] beat_count;
  logic       in_flight;
  logic [1:0] in_flight_dest;
  logic       room;
  logic [3:0] eligible;
  logic [1:0] last_dest;
  logic       read;
  logic [1:0] read_dest;

  assign room = ({1'b0, beat_count} + {2'd0, in_flight}) < 3'(BEAT_DEPTH);

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      queue_not_empty[p] = (write_ptr[p] != read_ptr[p]);
      eligible[p] = queue_not_empty[p] && !write_busy[p/2] && room;
    end
  end

  // round robin, starting after the last partition served
  always_comb begin
    read = 1'b0;
    read_dest = 2'd0;
    for (int i = 4; i >= 1; i--) begin
      if (eligible[2'(last_dest + 2'(i))]) begin
        read = 1'b1;
        read_dest = 2'(last_dest + 2'(i));
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_dest <= 2'd3;
      read_ptr <= '0;
      in_flight <= 1'b0;
      in_flight_dest <= 2'd0;
    end else begin
      in_flight <= read;
      if (read) begin
        last_dest <= read_dest;
        in_flight_dest <= read_dest;
        read_ptr[read_dest] <= read_ptr[read_dest] + 8'd1;
      end
    end
  end

  // memory pins
  always_comb begin
    for (int m = 0; m < 2; m++) begin
      mem_ce[m] = write_busy[m] || (read && (read_dest[1] == 1'(m)));
      mem_we[m] = write_busy[m];
      mem_wdata[m] = {88'd0, write_grant[2*m+1] ? write_data[2*m+1] : write_data[2*m]};
      if (write_grant[2*m+1]) begin
        mem_addr[m] = {1'b1, write_addr[2*m+1]};
      end else if (write_grant[2*m]) begin
        mem_addr[m] = {1'b0, write_addr[2*m]};
      end else begin
        mem_addr[m] = {read_dest[0], 7'(read_ptr[read_dest])};
      end
    end
  end

  // beat FIFO, loaded straight from the memory that was read
  // The pointers are one-hot, so the head is an AND-OR of the three entries.
  logic                         beat_pop;
  logic [BEAT_DEPTH-1:0]        beat_write_select;
  logic [BEAT_DEPTH-1:0]        beat_read_select;
  logic [BEAT_DEPTH-1:0][169:0] beat_entries;
  logic [169:0]                 beat_head;
  logic                         beat_empty;
  logic [167:0]                 read_word;

  assign read_word = in_flight_dest[1] ? mem_rdata[1][167:0] : mem_rdata[0][167:0];

  for (genvar entry = 0; entry < BEAT_DEPTH; entry++) begin : g_beat
    logic beat_clk;

    vbe_clock_gate u_gate (
      .clk     (clk),
      .enable  (in_flight && beat_write_select[entry]),
      .scan_en (scan_en),
      .gclk    (beat_clk)
    );

    always_ff @(posedge beat_clk) begin
      beat_entries[entry] <= {in_flight_dest, read_word};
    end
  end

  always_comb begin
    beat_head = '0;
    for (int entry = 0; entry < BEAT_DEPTH; entry++) begin
      beat_head = beat_head | (beat_entries[entry] & {170{beat_read_select[entry]}});
    end
  end

  assign beat_empty = (beat_count == 2'd0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_write_select <= BEAT_DEPTH'(1);
      beat_read_select <= BEAT_DEPTH'(1);
      beat_count <= 2'd0;
    end else begin
      if (in_flight) begin
        beat_write_select <= {beat_write_select[BEAT_DEPTH-2:0], beat_write_select[BEAT_DEPTH-1]};
      end
      if (beat_pop) begin
        beat_read_select <= {beat_read_select[BEAT_DEPTH-2:0], beat_read_select[BEAT_DEPTH-1]};
      end
      beat_count <= beat_count + 2'(in_flight) - 2'(beat_pop);
    end
  end

  // port register
  logic out_valid;
  logic out_free;

  assign out_free = !out_valid || m_axis_tready;
  assign beat_pop = out_free && !beat_empty;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else if (out_free) begin
      out_valid <= !beat_empty;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      m_axis_tdest <= 2'd0;
      m_axis_tuser <= 7'd0;
      m_axis_tlast <= 1'b0;
    end else if (beat_pop) begin
      m_axis_tdest <= beat_head[169:168];
      m_axis_tuser <= beat_head[167:161];
      m_axis_tlast <= beat_head[160];
    end
  end

  logic data_clk;

  vbe_clock_gate u_data_gate (
    .clk     (clk),
    .enable  (beat_pop),
    .scan_en (scan_en),
    .gclk    (data_clk)
  );

  always_ff @(posedge data_clk) begin
    m_axis_tdata <= beat_head[159:0];
  end

  assign m_axis_tvalid = out_valid && rst_n;

endmodule
