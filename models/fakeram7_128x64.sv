// ============================================================================
// fakeram7_128x64.sv : behavioural model of the 1RW kit macro
// ============================================================================

module fakeram7_128x64 (
  input  logic        clk,
  input  logic        ce_in,
  input  logic        we_in,
  input  logic [6:0]  addr_in,
  input  logic [63:0] wd_in,
  output logic [63:0] rd_out
);

  logic [63:0] words [128];

  // ==========================================================================
  // Planted faults
  // ==========================================================================

  // +fault<N>=<instance>,<word>,<bit>,<kind>[,<first>,<last>] plants a
  // fault in the macro below <instance> (u_core2.u_weak1), which is matched
  // against the end of its path in the RTL and in the netlists. Kinds: stuck0,
  // stuck1, and bridge, which reads bits <bit> and <bit>+1 as their AND.
  // First and last count core clock periods from time 0 (+period_ns, as
  // the bench reads it), not edges of the macro's own clock, which is gated.
  localparam int FAULTS_MAX   = 8;
  localparam int FAULT_STUCK0 = 0;
  localparam int FAULT_STUCK1 = 1;
  localparam int FAULT_BRIDGE = 2;

  int     fault_count;
  int     fault_word  [FAULTS_MAX];
  int     fault_bit   [FAULTS_MAX];
  int     fault_kind  [FAULTS_MAX];
  longint fault_first [FAULTS_MAX];
  longint fault_last  [FAULTS_MAX];
  real    period_ns;

  function automatic string field(input string text, input int wanted, input byte separator);
    int    index;
    string part;
    index = 0;
    part  = "";
    for (int position = 0; position < text.len(); position++) begin
      if (text.getc(position) == separator)
        index++;
      else if (index == wanted)
        part = {part, text.substr(position, position)};
    end
    return part;
  endfunction

  function automatic int fields(input string text, input byte separator);
    int count;
    count = 1;
    for (int position = 0; position < text.len(); position++)
      if (text.getc(position) == separator)
        count++;
    return count;
  endfunction

  // The last name of the path is the macro's own. Each name of the parent
  // need only end its name in the path, because a flattened netlist may add
  // a prefix (u_u_weak1 for u_weak1).
  function automatic bit is_parent(input string path, input string parent);
    int    offset;
    string have;
    string want;
    offset = fields(path, ".") - 1 - fields(parent, ".");
    if (parent == "" || offset < 0)
      return 0;
    for (int index = 0; index < fields(parent, "."); index++) begin
      have = field(path, offset + index, ".");
      want = field(parent, index, ".");
      if (have.len() < want.len() || have.substr(have.len() - want.len(), have.len() - 1) != want)
        return 0;
    end
    return 1;
  endfunction

  function automatic void plant(input string path, input string text);
    string kind;
    if (!is_parent(path, field(text, 0, ",")))
      return;
    if (fault_count == FAULTS_MAX)
      $fatal(1, "%s: more than %0d faults planted", path, FAULTS_MAX);
    kind = field(text, 3, ",");
    fault_word[fault_count]  = field(text, 1, ",").atoi();
    fault_bit[fault_count]   = field(text, 2, ",").atoi();
    fault_kind[fault_count]  = kind == "stuck0" ? FAULT_STUCK0 : kind == "stuck1" ? FAULT_STUCK1 : FAULT_BRIDGE;
    fault_first[fault_count] = field(text, 4, ",") == "" ? 0 : longint'(field(text, 4, ",").atoi());
    fault_last[fault_count]  = field(text, 5, ",") == "" ? 64'h7FFF_FFFF_FFFF_FFFF : longint'(field(text, 5, ",").atoi());
    if ((kind != "stuck0" && kind != "stuck1" && kind != "bridge") || fault_word[fault_count] > 127
        || fault_bit[fault_count] > (kind == "bridge" ? 62 : 63))
      $fatal(1, "%s: fault %s cannot be planted", path, text);
    $display("NOTE: %s: fault %s planted", path, text);
    fault_count++;
  endfunction

  // The path is taken outside any function or block scope, which %m would add.
  string path;
  string text;

  initial begin
    path        = $sformatf("%m");
    fault_count = 0;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.714;
    for (int index = 0; index < FAULTS_MAX; index++)
      if ($value$plusargs($sformatf("fault%0d=%%s", index), text))
        plant(path, text);
  end

  // Core clock periods completed before now. At the n-th rising edge of an
  // ungated clock this is n-1, as the edge count was.
  function automatic longint cycles();
    return longint'($floor($realtime / (period_ns * 1ns)));
  endfunction

  function automatic logic [63:0] sensed(input logic [6:0] address, input logic [63:0] stored);
    logic [63:0] word;
    int          position;
    word = stored;
    for (int index = 0; index < fault_count; index++) begin
      position = fault_bit[index];
      if (fault_word[index] == int'(address) && cycles() >= fault_first[index] && cycles() <= fault_last[index]) begin
        case (fault_kind[index])
          FAULT_STUCK0: word[position] = 1'b0;
          FAULT_STUCK1: word[position] = 1'b1;
          default: begin
            word[position]     = stored[position] & stored[position + 1];
            word[position + 1] = stored[position] & stored[position + 1];
          end
        endcase
      end
    end
    return word;
  endfunction

  // ==========================================================================
  // Array
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (ce_in && we_in) begin
      words[addr_in] <= wd_in;
    end
  end

  always_ff @(posedge clk) begin
    if (ce_in && !we_in) begin
      rd_out <= sensed(addr_in, words[addr_in]);
    end
  end

endmodule
