// Engine register block
//
// Commands arrive from the request crossing one per cycle and are never held
// back: each is registered, then carried out in the next cycle. Reads and
// doorbells push their answer into the response crossing in that cycle. The
// block also keeps the slot busy flags with a remaining-tile count per slot,
// which releases count down, and the event counters and interrupt causes.
module agr_regs #(
  parameter NUM_BANKS = 6
) (
  input  wire                 clk,
  input  wire                 rst,
  input  wire                 scan_en,

  input  wire                 command_valid,
  output wire                 command_pop,
  input  wire [42:0]          command_entry,

  output wire                 response_push,
  output wire [32:0]          response_entry,

  output wire                 irq,
  output wire                 enable,
  output wire [21:0]          now,
  output wire [21:0]          deadline,
  output wire [20:0]          retry_interval,

  output wire                 stage_write,
  output wire [2:0]           stage_index,
  output wire [31:0]          stage_data,
  input  wire [255:0]         stage_words,
  output wire                 commit_valid,
  output wire [5:0]           commit_slot,

  output wire                 doorbell_valid,
  output wire [5:0]           doorbell_slot,
  input  wire                 doorbell_pop,

  input  wire                 tiles_load,
  input  wire [5:0]           tiles_slot,
  input  wire [9:0]           tiles_count,

  input  wire                 release_fire,
  input  wire [5:0]           release_slot,

  input  wire [3:0]           ev_check,
  input  wire [NUM_BANKS-1:0] ev_tag,
  input  wire [NUM_BANKS-1:0] ev_dup,
  input  wire                 reread_sent,
  output wire [63:0]          slot_busy
);

  localparam [9:0] ID_WORD          = 10'h000;
  localparam [9:0] CTRL_WORD        = 10'h001;
  localparam [9:0] STATUS_WORD      = 10'h002;
  localparam [9:0] TIMEOUT_WORD     = 10'h003;
  localparam [9:0] RETRY_WORD       = 10'h004;
  localparam [9:0] DOORBELL_WORD    = 10'h005;
  localparam [9:0] COMMIT_WORD      = 10'h006;
  localparam [9:0] IRQ_STATUS_WORD  = 10'h007;
  localparam [9:0] IRQ_ENABLE_WORD  = 10'h008;
  localparam [9:0] BUSY_LO_WORD     = 10'h009;
  localparam [9:0] BUSY_HI_WORD     = 10'h00A;
  localparam [9:0] CNT_CHECK_WORD   = 10'h00B;
  localparam [9:0] CNT_TAG_WORD     = 10'h00C;
  localparam [9:0] CNT_DUP_WORD     = 10'h00D;
  localparam [9:0] CNT_REREAD_WORD  = 10'h00E;
  localparam [9:0] CNT_RELEASE_WORD = 10'h00F;
  localparam [9:0] NOW_WORD         = 10'h010;

  localparam [31:0] BLOCK_ID      = 32'h41475201;
  localparam [20:0] TIMEOUT_RESET = 21'h001000;

  // Command register
  reg        command_valid_q;
  reg        command_write_q;
  reg [9:0]  command_word_q;
  reg [31:0] command_data_q;

  wire command_clk;

  agr_clock_gate u_command_gate (
    .clk     (clk),
    .enable  (command_valid),
    .scan_en (scan_en),
    .gclk    (command_clk)
  );

  always @(posedge command_clk) begin
    command_write_q <= command_entry[42];
    command_word_q  <= command_entry[41:32];
    command_data_q  <= command_entry[31:0];
  end

  always @(posedge clk) begin
    if (rst) begin
      command_valid_q <= 1'b0;
    end else begin
      command_valid_q <= command_valid;
    end
  end

  assign command_pop = command_valid;

  wire write_command = command_valid_q & command_write_q;
  wire read_command  = command_valid_q & ~command_write_q;
  wire stage_hit     = command_word_q[9:3] == 7'b0001000;

  wire write_ctrl       = write_command & (command_word_q == CTRL_WORD);
  wire write_timeout    = write_command & (command_word_q == TIMEOUT_WORD);
  wire write_retry      = write_command & (command_word_q == RETRY_WORD);
  wire write_doorbell   = write_command & (command_word_q == DOORBELL_WORD);
  wire write_commit     = write_command & (command_word_q == COMMIT_WORD);
  wire write_irq_status = write_command & (command_word_q == IRQ_STATUS_WORD);
  wire write_irq_enable = write_command & (command_word_q == IRQ_ENABLE_WORD);
  wire write_stage      = write_command & stage_hit;

  wire [5:0] command_slot = command_data_q[5:0];

  // Control
  reg        enable_q;
  reg [1:0]  irq_enable_q;
  reg [1:0]  irq_status_q;
  reg        irq_q;

  always @(posedge clk) begin
    if (rst) begin
      enable_q     <= 1'b0;
      irq_enable_q <= 2'b00;
    end else begin
      if (write_ctrl) begin
        enable_q <= command_data_q[0];
      end
      if (write_irq_enable) begin
        irq_enable_q <= command_data_q[1:0];
      end
    end
  end

  // Timeout and retry intervals
  reg  [20:0] timeout_q;
  reg  [20:0] retry_q;
  wire        timeout_clk;
  wire        retry_clk;

  agr_clock_gate u_timeout_gate (
    .clk     (clk),
    .enable  (rst | write_timeout),
    .scan_en (scan_en),
    .gclk    (timeout_clk)
  );

  agr_clock_gate u_retry_gate (
    .clk     (clk),
    .enable  (rst | write_retry),
    .scan_en (scan_en),
    .gclk    (retry_clk)
  );

  always @(posedge timeout_clk) begin
    if (rst) begin
      timeout_q <= TIMEOUT_RESET;
    end else begin
      timeout_q <= command_data_q[20:0];
    end
  end

  always @(posedge retry_clk) begin
    if (rst) begin
      retry_q <= TIMEOUT_RESET;
    end else begin
      retry_q <= command_data_q[20:0];
    end
  end

  // Engine time and the deadline of a row armed now
  reg  [21:0] now_q;
  reg  [21:0] deadline_q;
  wire [21:0] now_next = now_q + 1'b1;

  always @(posedge clk) begin
    if (rst) begin
      now_q      <= 22'd0;
      deadline_q <= {1'b0, TIMEOUT_RESET};
    end else begin
      now_q      <= now_next;
      deadline_q <= now_next + {1'b0, timeout_q};
    end
  end

  // Doorbell queue
  reg  [5:0] doorbell_entry_q [0:7];
  reg  [3:0] doorbell_write_q;
  reg  [3:0] doorbell_read_q;
  reg  [63:0] busy_q;

  wire doorbell_full  = (doorbell_write_q ^ doorbell_read_q) == 4'b1000;
  wire doorbell_empty = doorbell_write_q == doorbell_read_q;
  wire command_busy   = busy_q[command_slot];

  wire doorbell_accept = write_doorbell & enable_q & ~command_busy & ~doorbell_full;
  wire doorbell_refuse = write_doorbell & ~doorbell_accept;

  always @(posedge clk) begin
    if (doorbell_accept) begin
      doorbell_entry_q[doorbell_write_q[2:0]] <= command_slot;
    end
  end

  always @(posedge clk) begin
    if (rst) begin
      doorbell_write_q <= 4'd0;
      doorbell_read_q  <= 4'd0;
    end else begin
      if (doorbell_accept) begin
        doorbell_write_q <= doorbell_write_q + 1'b1;
      end
      if (doorbell_pop & ~doorbell_empty) begin
        doorbell_read_q <= doorbell_read_q + 1'b1;
      end
    end
  end

  assign doorbell_valid = ~doorbell_empty;
  assign doorbell_slot  = doorbell_entry_q[doorbell_read_q[2:0]];

  // Commit, dropped when the slot is busy or the staged tiles do not fit
  wire [2:0] staged_bank  = stage_words[106:104];
  wire [8:0] staged_tiles = stage_words[136:128];
  wire       staged_ok    = ({29'd0, staged_bank} < NUM_BANKS) & ({23'd0, staged_tiles} < 64 * NUM_BANKS);
  wire       commit_ok    = ~command_busy & staged_ok;

  wire commit_refuse = write_commit & ~commit_ok;

  assign commit_valid = write_commit & commit_ok;
  assign commit_slot  = command_slot;
  assign stage_write  = write_stage;
  assign stage_index  = command_word_q[2:0];
  assign stage_data   = command_data_q;

  // Remaining tiles per slot
  //
  // A release is registered, then its slot's count is read, decremented and
  // written back in one cycle, so back-to-back releases of one slot need no
  // forwarding. The post unit loads a count before the slot's first tile is
  // armed, so a load never meets a release of the same slot.
  reg       release_valid_q;
  reg [5:0] release_slot_q;
  reg       done_valid_q;
  reg [5:0] done_slot_q;
  wire [9:0] remaining [0:63];
  wire [9:0] remaining_next = remaining[release_slot_q] - 1'b1;

  genvar s;
  generate
    for (s = 0; s < 64; s = s + 1) begin : g_slot
      wire load_hit  = tiles_load & (tiles_slot == s);
      wire count_hit = release_valid_q & (release_slot_q == s);
      wire count_clk;

      agr_clock_gate u_count_gate (
        .clk     (clk),
        .enable  (load_hit | count_hit),
        .scan_en (scan_en),
        .gclk    (count_clk)
      );

      reg [9:0] remaining_q;

      always @(posedge count_clk) begin
        if (load_hit) begin
          remaining_q <= tiles_count;
        end else begin
          remaining_q <= remaining_next;
        end
      end

      assign remaining[s] = remaining_q;
    end
  endgenerate

  always @(posedge clk) begin
    if (rst) begin
      release_valid_q <= 1'b0;
      done_valid_q    <= 1'b0;
    end else begin
      release_valid_q <= release_fire;
      done_valid_q    <= release_valid_q & (remaining_next == 10'd0);
    end
  end

  always @(posedge clk) begin
    release_slot_q <= release_slot;
    done_slot_q    <= release_slot_q;
  end

  // Busy flags
  always @(posedge clk) begin
    if (rst) begin
      busy_q <= 64'd0;
    end else begin
      if (done_valid_q) begin
        busy_q[done_slot_q] <= 1'b0;
      end
      if (doorbell_accept) begin
        busy_q[command_slot] <= 1'b1;
      end
    end
  end

  // Interrupt causes, a new cause wins over a clear in the same cycle
  wire [1:0] irq_set   = {commit_refuse, done_valid_q};
  wire [1:0] irq_clear = write_irq_status ? command_data_q[1:0] : 2'b00;

  always @(posedge clk) begin
    if (rst) begin
      irq_status_q <= 2'b00;
      irq_q        <= 1'b0;
    end else begin
      irq_status_q <= (irq_status_q & ~irq_clear) | irq_set;
      irq_q        <= |(irq_status_q & irq_enable_q);
    end
  end

  // Event counters
  reg [3:0]           check_event_q;
  reg [NUM_BANKS-1:0] tag_event_q;
  reg [NUM_BANKS-1:0] dup_event_q;
  reg                 reread_event_q;
  reg                 release_event_q;
  reg [3:0]           check_sum_q;
  reg [3:0]           tag_sum_q;
  reg [3:0]           dup_sum_q;
  reg [15:0]          check_count_q;
  reg [15:0]          tag_count_q;
  reg [15:0]          dup_count_q;
  reg [15:0]          reread_count_q;
  reg [15:0]          release_count_q;

  function [3:0] ones;
    input [NUM_BANKS-1:0] bits;
    integer i;
    begin
      ones = 4'd0;
      for (i = 0; i < NUM_BANKS; i = i + 1) begin
        ones = ones + {3'd0, bits[i]};
      end
    end
  endfunction

  always @(posedge clk) begin
    if (rst) begin
      check_event_q   <= 4'd0;
      tag_event_q     <= {NUM_BANKS{1'b0}};
      dup_event_q     <= {NUM_BANKS{1'b0}};
      reread_event_q  <= 1'b0;
      release_event_q <= 1'b0;
      check_sum_q     <= 4'd0;
      tag_sum_q       <= 4'd0;
      dup_sum_q       <= 4'd0;
      check_count_q   <= 16'd0;
      tag_count_q     <= 16'd0;
      dup_count_q     <= 16'd0;
      reread_count_q  <= 16'd0;
      release_count_q <= 16'd0;
    end else begin
      check_event_q   <= ev_check;
      tag_event_q     <= ev_tag;
      dup_event_q     <= ev_dup;
      reread_event_q  <= reread_sent;
      release_event_q <= release_fire;
      check_sum_q     <= {3'd0, check_event_q[0]} + {3'd0, check_event_q[1]} + {3'd0, check_event_q[2]} + {3'd0, check_event_q[3]};
      tag_sum_q       <= ones(tag_event_q);
      dup_sum_q       <= ones(dup_event_q);
      check_count_q   <= check_count_q + {12'd0, check_sum_q};
      tag_count_q     <= tag_count_q + {12'd0, tag_sum_q};
      dup_count_q     <= dup_count_q + {12'd0, dup_sum_q};
      reread_count_q  <= reread_count_q + reread_event_q;
      release_count_q <= release_count_q + release_event_q;
    end
  end

  // Read data
  reg        read_error;
  reg [31:0] read_data;

  always @(*) begin
    read_error = 1'b0;
    read_data  = 32'd0;
    case (command_word_q)
      ID_WORD:          read_data = BLOCK_ID;
      CTRL_WORD:        read_data = {31'd0, enable_q};
      STATUS_WORD:      read_data = 32'd0;
      TIMEOUT_WORD:     read_data = {11'd0, timeout_q};
      RETRY_WORD:       read_data = {11'd0, retry_q};
      DOORBELL_WORD:    read_data = 32'd0;
      COMMIT_WORD:      read_data = 32'd0;
      IRQ_STATUS_WORD:  read_data = {30'd0, irq_status_q};
      IRQ_ENABLE_WORD:  read_data = {30'd0, irq_enable_q};
      BUSY_LO_WORD:     read_data = busy_q[31:0];
      BUSY_HI_WORD:     read_data = busy_q[63:32];
      CNT_CHECK_WORD:   read_data = {16'd0, check_count_q};
      CNT_TAG_WORD:     read_data = {16'd0, tag_count_q};
      CNT_DUP_WORD:     read_data = {16'd0, dup_count_q};
      CNT_REREAD_WORD:  read_data = {16'd0, reread_count_q};
      CNT_RELEASE_WORD: read_data = {16'd0, release_count_q};
      NOW_WORD:         read_data = {10'd0, now_q};
      default: begin
        if (stage_hit) begin
          read_data = stage_words[32 * command_word_q[2:0] +: 32];
        end else begin
          read_error = 1'b1;
        end
      end
    endcase
  end

  assign response_push  = read_command | write_doorbell;
  assign response_entry = write_command ? {doorbell_refuse, 32'd0} : {read_error, read_data};

  assign irq            = irq_q;
  assign enable         = enable_q;
  assign now            = now_q;
  assign deadline       = deadline_q;
  assign retry_interval = retry_q;
  assign slot_busy      = busy_q;

endmodule
