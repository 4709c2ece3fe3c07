module balta_ibuf #(
  parameter int READ_WIDTH = 8
) (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         fetch_valid,
  output logic [7:0]   fetch_ready,
  input  logic [2:0]   fetch_thread,
  input  logic [3:0]   fetch_count,
  input  logic [47:0]  fetch_address,
  input  logic [15:0]  fetch_tag,
  input  logic [367:0] fetch_instr,
  output logic [7:0]   dispatch_valid,
  output logic [767:0] dispatch_uop,
  output logic [23:0]  dispatch_thread,
  output logic [7:0]   dispatch_parity_error,
  input  logic [11:0]  credit_issue,
  input  logic [11:0]  credit_load,
  input  logic [11:0]  credit_store,
  input  logic [11:0]  credit_completion,
  input  logic [7:0]   flush_valid,
  input  logic         apb_clk,
  input  logic         apb_rst_n,
  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [11:0]  apb_paddr,
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,
  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  localparam int CUTS = READ_WIDTH + 1;

  // resets
  logic reset_early;
  logic reset;
  logic apb_reset_early;
  logic apb_reset;

  ibuf_reset_sync #(
    .STAGES (3)
  ) u_core_reset (
    .clk         (core_clk),
    .rst_n_pin   (core_rst_n),
    .reset_early (reset_early),
    .reset       (reset)
  );

  ibuf_reset_sync #(
    .STAGES (2)
  ) u_apb_reset (
    .clk         (apb_clk),
    .rst_n_pin   (apb_rst_n),
    .reset_early (apb_reset_early),
    .reset       (apb_reset)
  );

  // configuration
  logic         request;
  logic [11:0]  held_address;
  logic         held_write;
  logic [31:0]  held_write_data;
  logic         acknowledge;
  logic [31:0]  core_read_data;
  logic         core_error;
  logic [15:0]  priority_level;
  logic [255:0] init_credit;
  logic         load_command;
  logic [7:0]   load_mask;
  logic [255:0] credit_limit;
  logic [7:0]   blocked;
  logic [7:0]   flush;
  logic [7:0]   dispatch_last;

  ibuf_apb_slave u_apb_slave (
    .clk             (apb_clk),
    .reset           (apb_reset),
    .psel            (apb_psel),
    .penable         (apb_penable),
    .pwrite          (apb_pwrite),
    .paddr           (apb_paddr),
    .pwdata          (apb_pwdata),
    .prdata          (apb_prdata),
    .pready          (apb_pready),
    .pslverr         (apb_pslverr),
    .request         (request),
    .held_address    (held_address),
    .held_write      (held_write),
    .held_write_data (held_write_data),
    .acknowledge     (acknowledge),
    .core_read_data  (core_read_data),
    .core_error      (core_error),
    .core_reset      (reset)
  );

  always_comb begin
    for (int j = 0; j < 8; j++) begin
      dispatch_last[j] = dispatch_uop[96 * j + 95];
    end
  end

  ibuf_regs u_regs (
    .clk                   (core_clk),
    .reset                 (reset),
    .request               (request),
    .held_address          (held_address),
    .held_write            (held_write),
    .held_write_data       (held_write_data),
    .acknowledge           (acknowledge),
    .read_data             (core_read_data),
    .error                 (core_error),
    .priority_level        (priority_level),
    .init_credit           (init_credit),
    .credit_load           (load_command),
    .credit_load_mask      (load_mask),
    .credit_limit          (credit_limit),
    .blocked               (blocked),
    .flush                 (flush),
    .dispatch_valid        (dispatch_valid),
    .dispatch_last         (dispatch_last),
    .dispatch_thread       (dispatch_thread),
    .dispatch_parity_error (dispatch_parity_error),
    .test_enable           (scan_en)
  );

  // flush registered at the pins
  always_ff @(posedge core_clk) begin
    if (reset) begin
      flush <= '0;
    end else begin
      flush <= flush_valid;
    end
  end

  // fetch port and F register
  logic              write_valid;
  logic [2:0]        write_thread;
  logic [2:0]        write_last;
  logic [47:0]       write_address;
  logic [15:0]       write_tag;
  logic [7:0][45:0]  write_instr;
  logic [7:0][1:0]   released;

  ibuf_fetch u_fetch (
    .clk           (core_clk),
    .reset         (reset),
    .reset_early   (reset_early),
    .test_enable   (scan_en),
    .fetch_valid   (fetch_valid),
    .fetch_thread  (fetch_thread),
    .fetch_count   (fetch_count),
    .fetch_address (fetch_address),
    .fetch_tag     (fetch_tag),
    .fetch_instr   (fetch_instr),
    .fetch_ready   (fetch_ready),
    .flush         (flush),
    .released      (released),
    .write_valid   (write_valid),
    .write_thread  (write_thread),
    .write_last    (write_last),
    .write_address (write_address),
    .write_tag     (write_tag),
    .write_instr   (write_instr)
  );

  // per group thread state, pick and read stages
  logic [1:0]                        write_enable;
  logic [1:0][3:0]                   write_row;
  logic [1:0][3:0][4:0]              tail;
  logic [1:0][3:0][4:0]              read_row;
  logic [1:0][3:0][15:0]             read_hot;
  logic [1:0][3:0][2:0]              read_slot;
  logic [1:0][3:0]                   group_flush;
  logic [1:0][3:0]                   group_blocked;
  logic [1:0][3:0][1:0]              group_level;
  logic [1:0]                        active;
  logic [1:0][3:0]                   picked;
  logic [1:0][3:0][1:0]              advance_step;
  logic [1:0][3:0][2:0]              advance_slot;
  logic [1:0][7:0]                   even_read;
  logic [1:0][7:0]                   odd_read;
  logic [1:0][1:0]                   copy_read;
  logic [1:0][4:0]                   even_address;
  logic [1:0][4:0]                   odd_address;
  logic [1:0][5:0]                   first_address;
  logic [1:0][5:0]                   second_address;
  logic [1:0][7:0][45:0]             even_data;
  logic [1:0][7:0][45:0]             odd_data;
  logic [1:0][63:0]                  first_data;
  logic [1:0][63:0]                  second_data;
  logic [1:0]                        p_valid;
  logic [1:0][1:0]                   p_thread;
  logic [1:0]                        p_odd;
  logic [1:0][2:0]                   p_start;
  logic [1:0][2:0]                   p_last;
  logic [1:0][2:0]                   p_next_last;
  logic [1:0]                        p_full;
  logic [1:0][3:0]                   p_end;
  logic [1:0]                        a_valid;
  logic [1:0][1:0]                   a_thread;
  logic [1:0][3:0]                   a_length;
  logic [1:0][2:0]                   a_start;
  logic [1:0][3:0]                   a_head;
  logic [1:0][3:0]                   a_next_count;
  logic [1:0][READ_WIDTH-1:0][45:0]  a_instr;
  logic [1:0][15:0]                  a_first_tag;
  logic [1:0][45:0]                  a_first_pc;
  logic [1:0][15:0]                  a_second_tag;
  logic [1:0][45:0]                  a_second_pc;
  logic [1:0]                        c_valid;
  logic [1:0][1:0]                   c_thread;
  logic [1:0][CUTS-1:0][3:0]         c_uops;
  logic [1:0][CUTS-1:0][3:0]         c_loads;
  logic [1:0][CUTS-1:0][3:0]         c_stores;
  logic [1:0][CUTS-1:0]              c_legal;
  logic [1:0]                        c_ends_group;
  logic [1:0][3:0]                   c_thread_hot;
  logic [1:0][CUTS-1:0]              c_length_hot;
  logic [1:0][CUTS-1:0][1:0]         c_step;
  logic [1:0][CUTS-1:0][2:0]         c_slot;
  logic [1:0]                        c_begin_first;
  logic [1:0][7:0][38:0]             c_uop;
  logic [1:0][15:0]                  c_first_tag;
  logic [1:0][45:0]                  c_first_pc;
  logic [1:0][15:0]                  c_second_tag;
  logic [1:0][45:0]                  c_second_pc;
  logic [1:0]                        commit;
  logic [1:0]                        restore;
  logic [1:0][1:0]                   new_head_step;
  logic [1:0][2:0]                   new_head_slot;
  logic                              first;
  logic [1:0][8:0]                   take_count;

  // Whether every slot of a window came from a macro clocked at its read: row r's slots from the
  // lane macro of row r's parity with row-store copy 0, row r+1's from the other lane macro with
  // copy 1. For assertions only.
  function automatic logic window_clocked(input logic odd, input logic [2:0] start,
                                          input logic [2:0] last, input logic full,
                                          input logic [3:0] window_end, input logic [7:0] even_clocked,
                                          input logic [7:0] odd_clocked, input logic [1:0] copy_clocked);
    logic [3:0] head;
    logic [3:0] length;
    head           = 4'(last) - 4'(start) + 4'd1;
    length         = full ? head + window_end : window_end - 4'(start);
    window_clocked = copy_clocked[0];
    for (int j = 0; j < READ_WIDTH; j++) begin
      if (4'(j) < length && 4'(j) < head) begin
        window_clocked = window_clocked && (odd ? odd_clocked[3'(start + 3'(j))] : even_clocked[3'(start + 3'(j))]);
      end else if (4'(j) < length) begin
        window_clocked = window_clocked && copy_clocked[1]
                         && (odd ? even_clocked[3'(4'(j) - head)] : odd_clocked[3'(4'(j) - head)]);
      end
    end
  endfunction

  for (genvar g = 0; g < 2; g++) begin : g_group
    logic [3:0][15:0][19:0] row_data;

    assign write_enable[g] = write_valid && write_thread[0] == 1'(g);

    for (genvar i = 0; i < 4; i++) begin : g_thread
      assign group_flush[g][i]   = flush[2 * i + g];
      assign group_blocked[g][i] = blocked[2 * i + g];
      assign group_level[g][i]   = priority_level[2 * (2 * i + g) +: 2];
    end

    ibuf_row_table #(
      .GROUP (g)
    ) u_row_table (
      .clk          (core_clk),
      .reset        (reset),
      .test_enable  (scan_en),
      .write_valid  (write_valid),
      .write_thread (write_thread),
      .write_last   (write_last),
      .write_instr  (write_instr),
      .tail         (tail[g]),
      .row_data     (row_data)
    );

    ibuf_pointers u_pointers (
      .clk           (core_clk),
      .reset         (reset),
      .write_enable  (write_enable[g]),
      .write_thread  (write_thread[2:1]),
      .write_row     (write_row[g]),
      .flush         (group_flush[g]),
      .picked        (picked[g]),
      .advance_step  (advance_step[g]),
      .advance_slot  (advance_slot[g]),
      .commit        (commit[g]),
      .restore       (restore[g]),
      .commit_thread (c_thread[g]),
      .commit_step   (new_head_step[g]),
      .commit_slot   (new_head_slot[g]),
      .tail          (tail[g]),
      .read_row      (read_row[g]),
      .read_hot      (read_hot[g]),
      .read_slot     (read_slot[g])
    );

    ibuf_pick #(
      .WIDTH (READ_WIDTH)
    ) u_pick (
      .clk            (core_clk),
      .reset          (reset),
      .flush          (group_flush[g]),
      .blocked        (group_blocked[g]),
      .level          (group_level[g]),
      .tail           (tail[g]),
      .read_row       (read_row[g]),
      .read_hot       (read_hot[g]),
      .read_slot      (read_slot[g]),
      .row_data       (row_data),
      .other_active   (active[1 - g]),
      .active         (active[g]),
      .drop           (restore[g]),
      .drop_thread    (c_thread[g]),
      .picked         (picked[g]),
      .advance_step   (advance_step[g]),
      .advance_slot   (advance_slot[g]),
      .even_read      (even_read[g]),
      .odd_read       (odd_read[g]),
      .copy_read      (copy_read[g]),
      .even_address   (even_address[g]),
      .odd_address    (odd_address[g]),
      .first_address  (first_address[g]),
      .second_address (second_address[g]),
      .p_valid        (p_valid[g]),
      .p_thread       (p_thread[g]),
      .p_odd          (p_odd[g]),
      .p_start        (p_start[g]),
      .p_last         (p_last[g]),
      .p_next_last    (p_next_last[g]),
      .p_full         (p_full[g]),
      .p_end          (p_end[g])
    );

    ibuf_rotate #(
      .WIDTH (READ_WIDTH)
    ) u_rotate (
      .clk          (core_clk),
      .reset        (reset),
      .test_enable  (scan_en),
      .flush        (group_flush[g]),
      .drop         (restore[g]),
      .drop_thread  (c_thread[g]),
      .p_valid      (p_valid[g]),
      .p_thread     (p_thread[g]),
      .p_odd        (p_odd[g]),
      .p_start      (p_start[g]),
      .p_last       (p_last[g]),
      .p_next_last  (p_next_last[g]),
      .p_full       (p_full[g]),
      .p_end        (p_end[g]),
      .even_data    (even_data[g]),
      .odd_data     (odd_data[g]),
      .first_data   (first_data[g]),
      .second_data  (second_data[g]),
      .a_valid      (a_valid[g]),
      .a_thread     (a_thread[g]),
      .a_length     (a_length[g]),
      .a_start      (a_start[g]),
      .a_head       (a_head[g]),
      .a_next_count (a_next_count[g]),
      .a_instr      (a_instr[g]),
      .a_first_tag  (a_first_tag[g]),
      .a_first_pc   (a_first_pc[g]),
      .a_second_tag (a_second_tag[g]),
      .a_second_pc  (a_second_pc[g])
    );

    ibuf_crack #(
      .WIDTH (READ_WIDTH)
    ) u_crack (
      .clk           (core_clk),
      .reset         (reset),
      .test_enable   (scan_en),
      .flush         (group_flush[g]),
      .drop          (restore[g]),
      .drop_thread   (c_thread[g]),
      .a_valid       (a_valid[g]),
      .a_thread      (a_thread[g]),
      .a_length      (a_length[g]),
      .a_start       (a_start[g]),
      .a_head        (a_head[g]),
      .a_next_count  (a_next_count[g]),
      .a_instr       (a_instr[g]),
      .a_first_tag   (a_first_tag[g]),
      .a_first_pc    (a_first_pc[g]),
      .a_second_tag  (a_second_tag[g]),
      .a_second_pc   (a_second_pc[g]),
      .c_valid       (c_valid[g]),
      .c_thread      (c_thread[g]),
      .c_uops        (c_uops[g]),
      .c_loads       (c_loads[g]),
      .c_stores      (c_stores[g]),
      .c_legal       (c_legal[g]),
      .c_ends_group  (c_ends_group[g]),
      .c_thread_hot  (c_thread_hot[g]),
      .c_length_hot  (c_length_hot[g]),
      .c_step        (c_step[g]),
      .c_slot        (c_slot[g]),
      .c_begin_first (c_begin_first[g]),
      .c_uop         (c_uop[g]),
      .c_first_tag   (c_first_tag[g]),
      .c_first_pc    (c_first_pc[g]),
      .c_second_tag  (c_second_tag[g]),
      .c_second_pc   (c_second_pc[g])
    );

    // every slot that A takes into a window came from a macro clocked in P
    a_slots_clocked: assert property (@(posedge core_clk) disable iff (reset !== 1'b0)
      p_valid[g] |-> window_clocked(p_odd[g], p_start[g], p_last[g], p_full[g], p_end[g],
                                    $past(even_read[g]), $past(odd_read[g]), $past(copy_read[g])))
      else $error("group %0d took a window slot from a macro not clocked at its read", g);
  end

  // instruction storage
  ibuf_storage u_storage (
    .clk            (core_clk),
    .test_enable    (scan_en),
    .write_enable   (write_enable),
    .write_thread   (write_thread[2:1]),
    .write_row      (write_row),
    .write_last     (write_last),
    .write_instr    (write_instr),
    .write_row_data ({write_tag, write_address}),
    .even_read      (even_read),
    .odd_read       (odd_read),
    .copy_read      (copy_read),
    .even_address   (even_address),
    .odd_address    (odd_address),
    .first_address  (first_address),
    .second_address (second_address),
    .even_data      (even_data),
    .odd_data       (odd_data),
    .first_data     (first_data),
    .second_data    (second_data)
  );

  // credit check and cut choice
  ibuf_credit #(
    .WIDTH (READ_WIDTH)
  ) u_credit (
    .clk               (core_clk),
    .reset             (reset),
    .credit_issue      (credit_issue),
    .credit_load       (credit_load),
    .credit_store      (credit_store),
    .credit_completion (credit_completion),
    .load_command      (load_command),
    .load_mask         (load_mask),
    .init_credit       (init_credit),
    .priority_level    (priority_level),
    .flush             (flush),
    .credit_limit      (credit_limit),
    .blocked           (blocked),
    .c_valid           (c_valid),
    .c_thread          (c_thread),
    .c_uops            (c_uops),
    .c_loads           (c_loads),
    .c_stores          (c_stores),
    .c_legal           (c_legal),
    .c_ends_group      (c_ends_group),
    .c_thread_hot      (c_thread_hot),
    .c_length_hot      (c_length_hot),
    .c_step            (c_step),
    .c_slot            (c_slot),
    .c_begin_first     (c_begin_first),
    .commit            (commit),
    .restore           (restore),
    .new_head_step     (new_head_step),
    .new_head_slot     (new_head_slot),
    .released          (released),
    .first             (first),
    .take_count        (take_count)
  );

  // packing crossbar and dispatch register
  ibuf_pack u_pack (
    .clk                   (core_clk),
    .reset                 (reset),
    .test_enable           (scan_en),
    .first                 (first),
    .take_count            (take_count),
    .c_valid               (c_valid),
    .c_thread              (c_thread),
    .c_uop                 (c_uop),
    .c_first_tag           (c_first_tag),
    .c_first_pc            (c_first_pc),
    .c_second_tag          (c_second_tag),
    .c_second_pc           (c_second_pc),
    .dispatch_valid        (dispatch_valid),
    .dispatch_uop          (dispatch_uop),
    .dispatch_thread       (dispatch_thread),
    .dispatch_parity_error (dispatch_parity_error)
  );

  // scan chains are stitched after placement
  assign scan_out = '0;

endmodule
