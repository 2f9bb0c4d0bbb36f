// Read rotation and quiet wait bound of vbe_axis_tx, for tx_rotation.sby
module tx_rotation #(
  parameter int QUIET_LIMIT = 4
) (
  input logic                clk,
  input logic [3:0]          write_request,
  input logic [3:0][6:0]     write_addr,
  input logic [3:0][167:0]   write_data,
  input logic [1:0][255:0]   mem_rdata,
  input logic                m_axis_tready
);

  // reset in the first cycle only
  logic rst_n = 1'b0;

  always_ff @(posedge clk) begin
    rst_n <= 1'b1;
  end

  // sender
  logic [3:0]        write_grant;
  logic [3:0][7:0]   write_ptr;
  logic [3:0][7:0]   read_ptr;
  logic [3:0]        queue_not_empty;
  logic [1:0]        mem_ce;
  logic [1:0]        mem_we;
  logic [1:0][7:0]   mem_addr;

  vbe_axis_tx u_tx (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (1'b0),
    .write_request   (write_request),
    .write_addr      (write_addr),
    .write_data      (write_data),
    .write_grant     (write_grant),
    .write_ptr       (write_ptr),
    .read_ptr        (read_ptr),
    .queue_not_empty (queue_not_empty),
    .mem_ce          (mem_ce),
    .mem_we          (mem_we),
    .mem_addr        (mem_addr),
    .mem_wdata       (),
    .mem_rdata       (mem_rdata),
    .m_axis_tvalid   (),
    .m_axis_tready   (m_axis_tready),
    .m_axis_tdata    (),
    .m_axis_tlast    (),
    .m_axis_tuser    (),
    .m_axis_tdest    ()
  );

  // gatherer queues
  // As in vbe_gather, a write pointer moves only on its own grant, a write is
  // requested only while the queue has room, and a request is held until it
  // is granted. Everything else that enters the sender is free.
  logic [3:0][7:0] fill;
  logic [3:0]      request_held;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_ptr <= '0;
      request_held <= '0;
    end else begin
      for (int p = 0; p < 4; p++) begin
        if (write_grant[p]) begin
          write_ptr[p] <= write_ptr[p] + 8'd1;
        end
      end
      request_held <= write_request & ~write_grant;
    end
  end

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      fill[p] = write_ptr[p] - read_ptr[p];
      if (rst_n && write_request[p]) begin
        assume (!fill[p][7]);
      end
      if (rst_n && request_held[p]) begin
        assume (write_request[p]);
      end
    end
  end

  // reads at the memory pins
  // A read is the only access with the memory enabled and not written, and
  // its address holds the partition's low bit above the queue slot.
  logic [3:0] read_of;
  logic [3:0] other_read;

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      read_of[p] = mem_ce[p / 2] && !mem_we[p / 2] && (mem_addr[p / 2][7] == 1'(p % 2));
    end
    for (int p = 0; p < 4; p++) begin
      other_read[p] = |(read_of & ~(4'd1 << p));
    end
  end

  // quiet cycles, port ready and no writes
  // A waiting partition is read within four of them: one while a full FIFO
  // makes room and three reads of others.
  logic quiet;

  assign quiet = m_axis_tready && !(|write_request);

  // one read a cycle
  always_comb begin
    if (rst_n) begin
      one_read: assert ((read_of & (read_of - 4'd1)) == 4'd0);
    end
  end

  for (genvar p = 0; p < 4; p++) begin : g_partition
    logic [2:0] passed_count;
    logic [3:0] quiet_count;

    // reads of others while we wait
    always_ff @(posedge clk) begin
      if (!rst_n || !queue_not_empty[p] || read_of[p]) begin
        passed_count <= 3'd0;
      end else if (other_read[p]) begin
        passed_count <= passed_count + 3'd1;
      end
    end

    // quiet cycles while we wait
    always_ff @(posedge clk) begin
      if (!rst_n || !queue_not_empty[p] || read_of[p] || !quiet) begin
        quiet_count <= 4'd0;
      end else begin
        quiet_count <= quiet_count + 4'd1;
      end
    end

    // Wait bounds, from the interface specification (section Where requests
    // meet) and from the quiet case of the rotation. The covers show that
    // the assumptions leave each bound reachable.
    always_comb begin
      if (rst_n) begin
        rotation: assert (passed_count <= 3'd3);
        quiet_wait: assert (quiet_count <= 4'(QUIET_LIMIT));
        rotation_reached: cover (passed_count == 3'd3);
        quiet_wait_reached: cover (quiet_count == 4'(QUIET_LIMIT));
      end
    end
  end

endmodule
