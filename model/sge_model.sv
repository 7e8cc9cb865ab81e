// ============================================================================
// sge_model.sv: reference model and column line generators
// ============================================================================

package sge_model_pkg;

  // The larger functions are kept out of line in Verilator by a pragma.
  // Inlined into every call site, they made the testbench's main process
  // several hundred thousand lines of C++, which took some 40 minutes to
  // compile.

  // ==========================================================================
  // Sizes and codes
  // ==========================================================================

  localparam int LANES        = 8;
  localparam int BANKS        = 8;
  localparam int LINES        = 128;
  localparam int HEADERS      = 16;
  localparam int LINE_BITS    = 512;
  localparam int WORD_BITS    = 64;
  localparam int BSS_MAX_ROWS = 2048;

  localparam logic FORMAT_FOR = 1'b0;
  localparam logic FORMAT_BSS = 1'b1;

  localparam int ERROR_ORDER = 0;
  localparam int ERROR_RANGE = 1;
  localparam int ERROR_WIDTH = 2;
  localparam int ERROR_TLAST = 3;
  localparam int ERROR_JOB   = 4;

  typedef logic [511:0] line_t;
  typedef logic [15:0]  position_t;
  typedef logic [31:0]  value_t;
  typedef logic [4:0]   errors_t;

  typedef struct packed {
    logic        format;
    logic [1:0]  block;
    logic [15:0] rows;
  } job_t;

  // ==========================================================================
  // Job geometry
  // ==========================================================================

  function automatic int unsigned block_rows(job_t job);
    return 128 << job.block;
  endfunction

  function automatic bit job_dropped(job_t job);
    return job.rows == 0 || (job.format == FORMAT_BSS && job.rows > BSS_MAX_ROWS);
  endfunction

  function automatic int unsigned block_count(job_t job);
    return (int'(job.rows) + block_rows(job) - 1) / block_rows(job);
  endfunction

  // A header width of 0 or above 32 is laid out and decoded as 32.
  function automatic int unsigned effective_width(int unsigned width);
    return (width == 0 || width > 32) ? 32 : width;
  endfunction

  function automatic int unsigned block_lines(job_t job, int unsigned width);
    return (64 + block_rows(job) * effective_width(width) + LINE_BITS - 1) / LINE_BITS;
  endfunction

  function automatic int unsigned bss_line_count(int unsigned rows);
    return (4 * rows + 63) / 64;
  endfunction

  // ==========================================================================
  // Bit access to a job's data
  // ==========================================================================

  function automatic value_t read_bits(ref line_t lines[$], input longint unsigned address,
                                       input int unsigned width);
    /* verilator no_inline_task */
    logic [1023:0] pair;
    logic [63:0]   chunk;
    longint unsigned line;
    int unsigned   offset;

    line   = address / LINE_BITS;
    offset = address % LINE_BITS;
    pair   = '0;
    if (line < lines.size())
      pair[511:0] = lines[line];
    if (line + 1 < lines.size())
      pair[1023:512] = lines[line + 1];
    chunk = pair[offset +: 64];
    if (width < 32)
      chunk = chunk & ((64'd1 << width) - 64'd1);
    return chunk[31:0];
  endfunction

  function automatic logic [7:0] read_byte(ref line_t lines[$], input longint unsigned address);
    value_t data;

    data = read_bits(lines, 8 * address, 8);
    return data[7:0];
  endfunction

  function automatic void write_bits(ref line_t lines[$], input longint unsigned address,
                                     input int unsigned width, input value_t value);
    /* verilator no_inline_task */
    longint unsigned bit_address;

    for (int unsigned k = 0; k < width; k++) begin
      bit_address = address + k;
      lines[bit_address / LINE_BITS][bit_address % LINE_BITS] = value[k];
    end
  endfunction

  function automatic line_t random_line();
    /* verilator no_inline_task */
    line_t line;

    for (int k = 0; k < 16; k++)
      line[32 * k +: 32] = $urandom();
    return line;
  endfunction

  // ==========================================================================
  // Line generators
  // ==========================================================================

  // FOR: one base and one header width per block, one packed field per row of
  // every block (rows past job.rows fill the last block). Unused bits are random.
  function automatic void build_for(input job_t job, ref value_t base[$], ref int unsigned width[$],
                                    ref value_t field[$], output line_t lines[$], output bit tlast[$]);
    /* verilator no_inline_task */
    longint unsigned line;
    longint unsigned address;
    int unsigned     bits;
    logic [63:0]     header;

    lines = {};
    tlast = {};
    line  = 0;
    for (int unsigned b = 0; b < block_count(job); b++) begin
      for (int unsigned k = 0; k < block_lines(job, width[b]); k++)
        lines.push_back(random_line());

      header        = {$urandom(), $urandom()};
      header[31:0]  = base[b];
      header[37:32] = width[b][5:0];
      lines[line][63:0] = header;

      bits = effective_width(width[b]);
      for (int unsigned r = 0; r < block_rows(job); r++) begin
        address = line * LINE_BITS + 64 + r * bits;
        write_bits(lines, address, bits, field[b * block_rows(job) + r]);
      end
      line += block_lines(job, width[b]);
    end

    foreach (lines[k])
      tlast.push_back(k == lines.size() - 1);
  endfunction

  // BSS: byte k of value i is byte k * N + i of the job's data.
  function automatic void build_bss(input job_t job, ref value_t value[$],
                                    output line_t lines[$], output bit tlast[$]);
    /* verilator no_inline_task */
    int unsigned rows;

    rows  = job.rows;
    lines = {};
    tlast = {};
    for (int unsigned k = 0; k < bss_line_count(rows); k++)
      lines.push_back(random_line());

    for (int unsigned i = 0; i < rows; i++)
      for (int unsigned k = 0; k < 4; k++)
        write_bits(lines, 8 * (k * rows + i), 8, {24'd0, value[i][8 * k +: 8]});

    foreach (lines[k])
      tlast.push_back(k == lines.size() - 1);
  endfunction

  // ==========================================================================
  // FOR layout from the headers
  // ==========================================================================

  function automatic void for_layout(input job_t job, ref line_t lines[$],
                                     output longint unsigned block_line[$], output value_t block_base[$],
                                     output int unsigned block_width[$], output bit width_error,
                                     output int unsigned line_count);
    /* verilator no_inline_task */
    longint unsigned line;
    logic [63:0]     header;
    int unsigned     width;

    block_line  = {};
    block_base  = {};
    block_width = {};
    width_error = 1'b0;
    line        = 0;
    for (int unsigned b = 0; b < block_count(job); b++) begin
      header = (line < lines.size()) ? lines[line][63:0] : 64'd0;
      width  = header[37:32];
      if (width == 0 || width > 32)
        width_error = 1'b1;
      block_line.push_back(line);
      block_base.push_back(header[31:0]);
      block_width.push_back(effective_width(width));
      line += block_lines(job, width);
    end
    line_count = line;
  endfunction

  // ==========================================================================
  // Expected results of a job
  // ==========================================================================

  // From the job, its lines with their tlast bits and its present positions in
  // order: the value sequence, which positions give a value, the error flags
  // and the number of lines the slice takes.
  function automatic void expect_job(input job_t job, ref line_t lines[$], ref bit tlast[$],
                                     ref position_t positions[$], output value_t values[$],
                                     output bit gives_value[$], output errors_t errors,
                                     output int unsigned line_count);
    /* verilator no_inline_task */
    longint unsigned block_line[$];
    value_t          block_base[$];
    int unsigned     block_width[$];
    bit              width_error;
    int              previous;
    int unsigned     row;
    int unsigned     block;
    longint unsigned address;

    values      = {};
    gives_value = {};
    errors      = '0;
    line_count  = 0;

    if (job_dropped(job)) begin
      errors[ERROR_JOB] = 1'b1;
      foreach (positions[k])
        gives_value.push_back(1'b0);
      return;
    end

    // layout
    if (job.format == FORMAT_FOR) begin
      for_layout(job, lines, block_line, block_base, block_width, width_error, line_count);
      errors[ERROR_WIDTH] = width_error;
    end else begin
      line_count = bss_line_count(job.rows);
    end

    // tlast on the last line only
    for (int unsigned k = 0; k < line_count; k++)
      if (k >= tlast.size() || tlast[k] != (k == line_count - 1))
        errors[ERROR_TLAST] = 1'b1;

    // positions
    previous = -1;
    foreach (positions[k]) begin
      row = positions[k];
      if (int'(row) <= previous) begin
        errors[ERROR_ORDER] = 1'b1;
        gives_value.push_back(1'b0);
      end else if (row >= job.rows) begin
        errors[ERROR_RANGE] = 1'b1;
        gives_value.push_back(1'b0);
      end else begin
        previous = row;
        gives_value.push_back(1'b1);
        if (job.format == FORMAT_FOR) begin
          block   = row / block_rows(job);
          address = block_line[block] * LINE_BITS + 64 + (row % block_rows(job)) * block_width[block];
          values.push_back(block_base[block] + read_bits(lines, address, block_width[block]));
        end else begin
          values.push_back({read_byte(lines, 3 * job.rows + row),
                            read_byte(lines, 2 * job.rows + row),
                            read_byte(lines, job.rows + row),
                            read_byte(lines, row)});
        end
      end
    end
  endfunction

  // ==========================================================================
  // Bank conflicts
  // ==========================================================================

  // Each gather is one or two word reads (word address w is bank w mod 8 at
  // line w / 8). Any run of LANES consecutive gathers that reads one bank at
  // two lines is a conflict, which covers every window the scheduler can see.
  function automatic bit window_conflict(ref longint unsigned word_a[$], ref longint unsigned word_b[$]);
    /* verilator no_inline_task */
    longint unsigned reads[$];
    int              last;

    for (int start = 0; start < word_a.size(); start++) begin
      reads = {};
      last  = (start + LANES < word_a.size()) ? start + LANES : word_a.size();
      for (int g = start; g < last; g++) begin
        reads.push_back(word_a[g]);
        reads.push_back(word_b[g]);
      end
      foreach (reads[x])
        foreach (reads[y])
          if (reads[x] % BANKS == reads[y] % BANKS && reads[x] / BANKS != reads[y] / BANKS)
            return 1'b1;
    end
    return 1'b0;
  endfunction

  function automatic bit for_conflict(input job_t job, ref line_t lines[$], ref position_t positions[$]);
    /* verilator no_inline_task */
    longint unsigned block_line[$];
    value_t          block_base[$];
    int unsigned     block_width[$];
    bit              width_error;
    int unsigned     line_count;
    longint unsigned word_a[$];
    longint unsigned word_b[$];
    longint unsigned address;
    int unsigned     block;

    for_layout(job, lines, block_line, block_base, block_width, width_error, line_count);
    foreach (positions[k]) begin
      block   = positions[k] / block_rows(job);
      address = block_line[block] * LINE_BITS + 64 + (positions[k] % block_rows(job)) * block_width[block];
      word_a.push_back(address / WORD_BITS);
      word_b.push_back((address + block_width[block] - 1) / WORD_BITS);
    end
    return window_conflict(word_a, word_b);
  endfunction

  // ==========================================================================
  // Grant rule on the gathers of one group
  // ==========================================================================

  // The gathers of one BSS group in queue order, as word addresses and the
  // lane of each. A group whose byte pair shares a bank at two lines is
  // issued stream by stream, one byte a gather.
  function automatic void bss_parts(input job_t job, ref position_t positions[$],
                                    output longint unsigned word_a[$], output longint unsigned word_b[$],
                                    output int lane[$]);
    /* verilator no_inline_task */
    longint unsigned first;
    longint unsigned second;
    bit              split;

    word_a = {};
    word_b = {};
    lane   = {};
    split  = 1'b0;
    foreach (positions[k])
      for (int half = 0; half < 2; half++) begin
        first  = (2 * half * job.rows + positions[k]) / 8;
        second = ((2 * half + 1) * job.rows + positions[k]) / 8;
        if (first % BANKS == second % BANKS && first / BANKS != second / BANKS)
          split = 1'b1;
      end

    if (split) begin
      for (int stream = 0; stream < 4; stream++)
        foreach (positions[k]) begin
          word_a.push_back((stream * job.rows + positions[k]) / 8);
          word_b.push_back((stream * job.rows + positions[k]) / 8);
          lane.push_back(k);
        end
    end else begin
      for (int half = 0; half < 2; half++)
        foreach (positions[k]) begin
          word_a.push_back((2 * half * job.rows + positions[k]) / 8);
          word_b.push_back(((2 * half + 1) * job.rows + positions[k]) / 8);
          lane.push_back(k);
        end
    end
  endfunction

  function automatic bit reads_clash(input longint unsigned a, input longint unsigned b);
    return a % BANKS == b % BANKS && a / BANKS != b / BANKS;
  endfunction

  // Slot i of the window may join the grant when it reads no bank at a line
  // other than an older slot does, and its lane is free.
  function automatic bit slot_blocked(ref longint unsigned word_a[$], ref longint unsigned word_b[$],
                                      ref int lane[$], input int first, input int i, input bit lanes);
    /* verilator no_inline_task */
    for (int j = first; j < i; j++) begin
      if (reads_clash(word_a[j], word_a[i]) || reads_clash(word_a[j], word_b[i]) ||
          reads_clash(word_b[j], word_a[i]) || reads_clash(word_b[j], word_b[i]))
        return 1'b1;
      if (lanes && lane[j] == lane[i])
        return 1'b1;
    end
    return 1'b0;
  endfunction

  // Grants the gathers of one group alone in the queue, with every line
  // held, and reports whether some window holds two gathers of one lane at
  // slots 0 and 6 that only their lane keeps apart. That lane is returned,
  // or -1.
  function automatic int far_lane_pair(ref longint unsigned word_a[$], ref longint unsigned word_b[$],
                                       ref int lane[$]);
    /* verilator no_inline_task */
    int first;
    int size;
    bit others_free;

    first = 0;
    while (first < word_a.size()) begin
      if (first + 6 < word_a.size() && lane[first] == lane[first + 6]) begin
        others_free = 1'b1;
        for (int i = first + 1; i <= first + 6; i++)
          if (slot_blocked(word_a, word_b, lane, first, i, i < first + 6))
            others_free = 1'b0;
        for (int j = first + 1; j < first + 6; j++)
          if (lane[j] == lane[first + 6])
            others_free = 1'b0;
        if (others_free)
          return lane[first];
      end
      size = 1;
      while (size < LANES && first + size < word_a.size() &&
             !slot_blocked(word_a, word_b, lane, first, first + size, 1'b1))
        size++;
      first += size;
    end
    return -1;
  endfunction

  // BSS gathers of one group (a selection beat): first halves (bytes 0 and 1)
  // of every value, then second halves (bytes 2 and 3). A half that would be
  // split is reported as a conflict.
  function automatic bit bss_conflict(input job_t job, ref position_t positions[$], ref int unsigned group_size[$]);
    /* verilator no_inline_task */
    longint unsigned word_a[$];
    longint unsigned word_b[$];
    longint unsigned first;
    longint unsigned second;
    int unsigned     start;

    start = 0;
    foreach (group_size[g]) begin
      for (int half = 0; half < 2; half++)
        for (int unsigned k = start; k < start + group_size[g]; k++) begin
          first  = (2 * half * job.rows + positions[k]) / 8;
          second = ((2 * half + 1) * job.rows + positions[k]) / 8;
          if (first % BANKS == second % BANKS && first / BANKS != second / BANKS)
            return 1'b1;
          word_a.push_back(first);
          word_b.push_back(second);
        end
      start += group_size[g];
    end
    return window_conflict(word_a, word_b);
  endfunction

endpackage
