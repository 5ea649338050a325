// PM event queue and the request side of the PM crossing
//
// Event records from the sink wait in a 48-entry ring. The head record is
// held on pme_rec while pme_req toggles, and it leaves the ring once the
// synchronised acknowledge equals the request. While the reg_clk side is not
// ready the handshake is held cleared and records wait, and a record whose
// handshake was cut off by that is dropped and counted as lost.
module pm_queue (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        scan_en,

  // records from the sink
  input  wire        event_valid,
  input  wire [34:0] event_record,

  // crossing to reg_clk
  input  wire        reg_ready,
  output wire        pme_req,
  output wire [34:0] pme_rec,
  output wire        pme_backlog,
  input  wire        pme_ack,

  // counters
  output wire [15:0] lost_count,
  input  wire        lost_clear,
  output wire [5:0]  high_water,
  input  wire        high_water_clear
);

  localparam [5:0] DEPTH = 6'd48;

  // acknowledge, one flop past the synchroniser so that a falling reg_ready
  // is seen no later than an acknowledge cleared by the same reset
  wire ack_sync;
  reg  ack_level;

  cdc_sync u_ack_sync (
    .clk(clk),
    .d  (pme_ack),
    .q  (ack_sync)
  );

  always @(posedge clk) begin
    if (!rst_n) begin
      ack_level <= 1'b0;
    end else begin
      ack_level <= ack_sync;
    end
  end

  // handshake
  reg        request;
  reg        in_flight;
  reg [34:0] held_record;

  // One-hot ring positions keep the 48-way read a plain AND-OR.
  reg [DEPTH-1:0] write_slot;
  reg [DEPTH-1:0] read_slot;
  reg [5:0]       fill;

  wire acknowledged = in_flight & (ack_level == request);
  wire cut_off      = in_flight & ~reg_ready & ~acknowledged;
  wire pop          = acknowledged | cut_off;
  wire full         = (fill == DEPTH);
  wire push         = event_valid & (~full | pop);
  wire dropped      = event_valid & full & ~pop;
  wire launch       = ~in_flight & reg_ready & (fill != 6'd0);

  // ring storage, one clock gate per entry
  wire [35*DEPTH-1:0] entries;
  reg  [34:0]         head_record;

  genvar g;
  generate
    for (g = 0; g < DEPTH; g = g + 1) begin : g_entry
      wire       gclk_entry;
      reg [34:0] stored;

      clk_gate u_gate_entry (
        .clk    (clk),
        .enable (push & write_slot[g]),
        .scan_en(scan_en),
        .gclk   (gclk_entry)
      );

      always @(posedge gclk_entry) begin
        stored <= event_record;
      end

      assign entries[35*g +: 35] = stored;
    end
  endgenerate

  integer i;

  always @(*) begin
    head_record = 35'd0;
    for (i = 0; i < DEPTH; i = i + 1) begin
      head_record = head_record | ({35{read_slot[i]}} & entries[35*i +: 35]);
    end
  end

  // positions and fill
  always @(posedge clk) begin
    if (!rst_n) begin
      write_slot <= {{(DEPTH-1){1'b0}}, 1'b1};
      read_slot  <= {{(DEPTH-1){1'b0}}, 1'b1};
      fill       <= 6'd0;
    end else begin
      if (push) begin
        write_slot <= {write_slot[DEPTH-2:0], write_slot[DEPTH-1]};
      end
      if (pop) begin
        read_slot <= {read_slot[DEPTH-2:0], read_slot[DEPTH-1]};
      end
      if (push && !pop) begin
        fill <= fill + 6'd1;
      end else if (pop && !push) begin
        fill <= fill - 6'd1;
      end
    end
  end

  always @(posedge clk) begin
    if (!rst_n || !reg_ready) begin
      request     <= 1'b0;
      in_flight   <= 1'b0;
      held_record <= 35'd0;
    end else if (acknowledged) begin
      in_flight <= 1'b0;
    end else if (launch) begin
      request     <= ~request;
      in_flight   <= 1'b1;
      held_record <= head_record;
    end
  end

  assign pme_req = request;
  assign pme_rec = held_record;

  // backlog, losses and high-water mark
  reg        backlog;
  reg [15:0] lost;
  reg [5:0]  water;

  wire [1:0]  lost_new = {1'b0, dropped} + {1'b0, cut_off};
  wire [16:0] lost_sum = {1'b0, lost} + {15'd0, lost_new};

  always @(posedge clk) begin
    if (!rst_n) begin
      backlog <= 1'b0;
      lost    <= 16'd0;
      water   <= 6'd0;
    end else begin
      backlog <= (fill > 6'd8);

      if (lost_clear) begin
        lost <= {14'd0, lost_new};
      end else if (lost_sum[16]) begin
        lost <= 16'hFFFF;
      end else begin
        lost <= lost_sum[15:0];
      end

      if (high_water_clear) begin
        water <= 6'd0;
      end else if (fill > water) begin
        water <= fill;
      end
    end
  end

  assign pme_backlog = backlog;
  assign lost_count  = lost;
  assign high_water  = water;

endmodule
