module ibuf_pointers (
  input  logic             clk,
  input  logic             reset,
  input  logic             write_enable,
  input  logic [1:0]       write_thread,
  output logic [3:0]       write_row,
  input  logic [3:0]       flush,
  input  logic [3:0]       picked,
  input  logic [3:0][1:0]  advance_step,
  input  logic [3:0][2:0]  advance_slot,
  input  logic             commit,
  input  logic             restore,
  input  logic [1:0]       commit_thread,
  input  logic [1:0]       commit_step,
  input  logic [2:0]       commit_slot,
  output logic [3:0][4:0]  tail,
  output logic [3:0][4:0]  read_row,
  output logic [3:0][15:0] read_hot,
  output logic [3:0][2:0]  read_slot
);

  // Rows count modulo 32, so bit 4 is the wrap bit. read_hot holds the read row one-hot beside
  // read_row: it selects the row masks without a decoder on the read pointer loop.
  logic [3:0][4:0]  head_row;
  logic [4:0]       head;
  logic [15:0]      head_decoded;
  logic [4:0]       head_next;
  logic [4:0]       restore_row;
  logic [15:0]      restore_hot;
  logic [3:0][15:0] tail_hot;

  assign write_row = tail[write_thread][3:0];

  // head of the thread decided in the credit stage, after its row step
  assign head         = head_row[commit_thread];
  assign head_decoded = 16'd1 << head[3:0];

  always_comb begin
    case (commit_step)
      2'd0: head_next = head;
      2'd1: head_next = head + 5'd1;
      default: head_next = head + 5'd2;
    endcase
  end

  // a window cut short ends in row r or r+1, never past it, so a restore needs two candidates
  assign restore_row = commit_step[0] ? head + 5'd1 : head;
  assign restore_hot = commit_step[0] ? {head_decoded[14:0], head_decoded[15]} : head_decoded;

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      tail_hot[i] = 16'd1 << tail[i][3:0];
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      tail      <= '0;
      head_row  <= '0;
      read_row  <= '0;
      read_hot  <= {4{16'd1}};
      read_slot <= '0;
    end else begin
      for (int i = 0; i < 4; i++) begin
        if (write_enable && write_thread == 2'(i)) begin
          tail[i] <= tail[i] + 5'd1;
        end

        if (flush[i]) begin
          head_row[i] <= tail[i];
        end else if (commit && commit_thread == 2'(i)) begin
          head_row[i] <= head_next;
        end

        if (flush[i]) begin
          read_row[i]  <= tail[i];
          read_hot[i]  <= tail_hot[i];
          read_slot[i] <= 3'd0;
        end else if (restore && commit_thread == 2'(i)) begin
          read_row[i]  <= restore_row;
          read_hot[i]  <= restore_hot;
          read_slot[i] <= commit_slot;
        end else if (picked[i]) begin
          case (advance_step[i])
            2'd0: begin
              read_row[i] <= read_row[i];
              read_hot[i] <= read_hot[i];
            end
            2'd1: begin
              read_row[i] <= read_row[i] + 5'd1;
              read_hot[i] <= {read_hot[i][14:0], read_hot[i][15]};
            end
            default: begin
              read_row[i] <= read_row[i] + 5'd2;
              read_hot[i] <= {read_hot[i][13:0], read_hot[i][15:14]};
            end
          endcase
          read_slot[i] <= advance_slot[i];
        end
      end
    end
  end

  a_restore_step: assert property (@(posedge clk) disable iff (reset !== 1'b0) restore |-> commit_step != 2'd2);

endmodule
