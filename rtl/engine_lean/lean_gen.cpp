// Writes lean_tables.sv: the lean engine's constant tables and its solve program
#include <cstdio>
#include <string>
#include <vector>

#include "fit.hpp"
#include "geometry.hpp"

using namespace trkfit;

namespace {

// Register-file slots of one context in the solve lane
int slot_u(int i, int j) { return i * (i - 1) / 2 + j; }
int slot_l(int i, int j) { return 10 + slot_u(i, j); }
int slot_x(int j) { return 20 + j; }  // X_j, then z_j
int slot_v(int i) { return 25 + i; }  // Y_i, then delta_i
constexpr int kSlotM = 30;
constexpr int kSlotEps = 31;

// Column 0 of the factor (u_10 to u_40) and Y_0 need no product, so the layer
// unit writes them while it drains into a small file of their own, which a Q
// operand address of 32 and above selects
constexpr int kColumn0 = 32;
int ref_u(int i, int j) { return j == 0 ? kColumn0 + i - 1 : slot_u(i, j); }
int ref_v(int k) { return k == 0 ? kColumn0 + kParams - 1 : slot_v(k); }
bool in_column0(int ref) { return ref >= kColumn0; }
// Base entries in the order the program reads them: column j holds A_jj to A_4j, then g_j
int base_column(int j) { return j * (13 - j) / 2; }
int base_a(int i, int j) { return i >= j ? base_column(j) + i - j : base_column(i) + j - i; }
int base_g(int i) { return base_column(i) + kParams - i; }

// kBaseZ takes z_i from the lane's z file, written by the step that forms z_i
enum Base { kBaseZero = 0, kBaseFile = 1, kBaseP = 2, kBaseSeed = 3, kBaseTwo33 = 4, kBaseZ = 5 };
enum Shift { kSh0 = 0, kSh9 = 1, kSh11 = 2, kSh13 = 3, kSh25 = 4, kShE = 5, kShE1 = 6 };
enum Post { kSat = 0, kRnd2 = 1, kRnd4 = 2, kRnd8 = 3, kNorm = 4 };

struct Op {
  bool first = true, last = true, prod = false, neg = false;
  int pa = 0, qa = 0, ba = 0, bsel = kBaseZero;
  bool asel = false, bmul = false;
  int shp = kSh0, ej = 0, post = kSat, dst = 0;
  bool wd = false;
  int di = 0;
  bool zw = false;
  int dnext = 0;
  bool fin = false;
};

std::vector<Op> program;
std::vector<int> schedule_when;

// A dot product: base, then products P x Q, rounded and subtracted one by one
void dot(int bsel, int ba, const std::vector<std::pair<int, int>>& terms, int shp, int post, int dst, int ej = 0) {
  const size_t n = terms.empty() ? 1 : terms.size() + (bsel == kBaseP ? 1 : 0);
  std::vector<Op> ops(n);
  size_t t = 0;
  for (size_t i = 0; i < n; ++i) {
    Op& op = ops[i];
    op.first = i == 0;
    op.last = i + 1 == n;
    op.bsel = bsel;
    op.ba = ba;
    op.shp = shp;
    op.post = post;
    op.dst = dst;
    op.ej = ej;
    if (i == 0 && bsel == kBaseP) {
      op.pa = ba;
      continue;
    }
    if (t < terms.size()) {
      op.prod = true;
      op.neg = true;
      op.pa = terms[t].first;
      op.qa = terms[t].second;
      ++t;
    }
  }
  for (const Op& op : ops) program.push_back(op);
}

void single(int pa, int qa, int bsel, bool asel, bool bmul, bool neg, int shp, int post, int dst, int ej = 0) {
  Op op;
  op.prod = true;
  op.pa = pa;
  op.qa = qa;
  op.bsel = bsel;
  op.asel = asel;
  op.bmul = bmul;
  op.neg = neg;
  op.shp = shp;
  op.post = post;
  op.dst = dst;
  op.ej = ej;
  program.push_back(op);
}

void pivot(int j) {
  std::vector<std::pair<int, int>> t;
  for (int k = 0; k < j; ++k) t.push_back({slot_l(j, k), ref_u(j, k)});
  dot(kBaseFile, base_a(j, j), t, kSh9, kNorm, kSlotM, j);
}

void factor_row(int i, int j) {
  std::vector<std::pair<int, int>> t;
  for (int k = 0; k < j; ++k) t.push_back({slot_l(i, k), ref_u(j, k)});
  dot(kBaseFile, base_a(i, j), t, kSh9, kRnd4, slot_u(i, j));
}

void forward(int i) {
  std::vector<std::pair<int, int>> t;
  for (int k = 0; k < i; ++k) t.push_back({slot_l(i, k), ref_v(k)});
  dot(kBaseFile, base_g(i), t, kSh11, kRnd2, slot_v(i));
}

void reciprocal(int j) {
  single(kSlotM, 0, kBaseTwo33, false, true, true, kSh0, kRnd8, kSlotEps);
  single(kSlotM, kSlotEps, kBaseSeed, true, false, false, kSh25, kSat, slot_x(j));
}

// delta_4 equals z_4, so it is read from z_4's slot and has no step of its own
int slot_delta(int k) { return k == kParams - 1 ? slot_x(k) : slot_v(k); }

// The newest delta is taken last, so the dot product waits least for it
void backward(int i) {
  std::vector<std::pair<int, int>> t;
  for (int k = kParams - 1; k > i; --k) t.push_back({slot_l(k, i), slot_delta(k)});
  dot(kBaseZ, 0, t, kSh13, kSat, slot_v(i), i);
  program.back().wd = true;
  program.back().di = i;
}

void build() {
  for (int j = 0; j < kParams; ++j) {
    pivot(j);
    if (j > 0) {
      for (int i = j + 1; i < kParams; ++i) factor_row(i, j);
      forward(j);
    }
    reciprocal(j);
    for (int i = j + 1; i < kParams; ++i) single(slot_x(j), ref_u(i, j), kBaseZero, false, false, false, kShE, kSat, slot_l(i, j), j);
    single(slot_x(j), ref_v(j), kBaseZero, false, false, false, kShE1, kSat, slot_x(j), j);
    program.back().zw = j < kParams - 1;
  }
  program.back().wd = true;
  program.back().di = kParams - 1;
  for (int i = kParams - 2; i >= 0; --i) backward(i);
  program.back().fin = true;
}

// Issue delays: a result is readable 5 cycles after its writer issues, a
// normalised pivot and its exponent 6 cycles after, and z_i as a base 8
constexpr int kFileLatency = 5;
constexpr int kNormLatency = 6;
constexpr int kExponentLatency = 6;
constexpr int kZLatency = 8;

int file_latency(const Op& writer) { return writer.post == kNorm ? kNormLatency : kFileLatency; }

int schedule() {
  std::vector<int> when(program.size(), 0);
  int file_writer[32], exp_writer[kParams], z_writer[kParams];
  for (int& w : file_writer) w = -1;
  for (int& w : exp_writer) w = -1;
  for (int& w : z_writer) w = -1;
  size_t k = 0;
  int now = -1;
  while (k < program.size()) {
    size_t end = k;
    while (!program[end].last) ++end;
    int start = now + 1;
    for (size_t i = k; i <= end; ++i) {
      const Op& op = program[i];
      auto need = [&](int writer, int latency) {
        if (writer >= 0) start = std::max(start, when[writer] + latency - int(i - k));
      };
      auto need_file = [&](int ref) {
        if (!in_column0(ref) && file_writer[ref] >= 0)
          need(file_writer[ref], file_latency(program[size_t(file_writer[ref])]));
      };
      const bool reads_p = (op.prod && !op.bmul) || op.asel || op.bmul || op.bsel == kBaseP || op.bsel == kBaseSeed;
      if (reads_p || op.prod) need_file(op.pa);
      if (op.prod && !op.bmul) need_file(op.qa);
      if (op.shp == kShE || op.shp == kShE1) need(exp_writer[op.ej], kExponentLatency);
      if (op.first && op.bsel == kBaseZ) need(z_writer[op.ej], kZLatency);
    }
    for (size_t i = k; i <= end; ++i) when[i] = start + int(i - k);
    const Op& tail = program[end];
    file_writer[tail.dst] = int(end);
    if (tail.post == kNorm) exp_writer[tail.ej] = int(end);
    if (tail.zw) z_writer[tail.ej] = int(end);
    now = when[end];
    k = end + 1;
  }
  for (size_t i = 0; i + 1 < program.size(); ++i) program[i].dnext = when[i + 1] - when[i];
  program.back().dnext = 1;
  schedule_when = when;
  return when.back() + kNormLatency + 1;
}

// The layer unit drains base pair n (entries 2n and 2n + 1) in the n-th cycle
// after the solve starts, and it can be read two cycles later; column-0 entry
// n is rounded on the way and can be read one cycle after that. A step issues
// one cycle after its time in the schedule at the earliest and reads two
// cycles after it issues.
bool drain_order_ok() {
  for (size_t i = 0; i < program.size(); ++i) {
    const Op& op = program[i];
    const int read = schedule_when[i] + 3;
    if (op.first && op.bsel == kBaseFile && read < op.ba / 2 + 2) return false;
    if (in_column0(op.pa)) return false;
    if (in_column0(op.qa) && read < op.qa - kColumn0 + 3) return false;
  }
  return true;
}

std::string literal(int v) { return (v < 0 ? "-18'sd" : "18'sd") + std::to_string(v < 0 ? -v : v); }

}  // namespace

int main(int argc, char** argv) {
  if (argc != 2) {
    std::fprintf(stderr, "usage: lean_gen output.sv\n");
    return 2;
  }
  build();
  const int length = schedule();
  if (!drain_order_ok()) {
    std::fprintf(stderr, "lean_gen: the program reads a drained entry before it is written\n");
    return 1;
  }
  for (const Op& op : program)
    if (op.dnext > 31) {
      std::fprintf(stderr, "lean_gen: issue delay %d does not fit its field\n", op.dnext);
      return 1;
    }

  FILE* f = std::fopen(argv[1], "w");
  if (!f) {
    std::fprintf(stderr, "lean_gen: cannot write %s\n", argv[1]);
    return 1;
  }
  std::fprintf(f, "// Generated by rtl/engine_lean/lean_gen.cpp from the model's geometry, do not edit\n");
  std::fprintf(f, "package lean_tables_pkg;\n\n");

  // layer constants
  const auto& layers = layer_constants();
  std::fprintf(f, "  typedef struct packed {\n    logic signed [17:0] dz;\n    logic signed [17:0] dz2;\n"
                  "    logic signed [17:0] dz3;\n    logic signed [17:0] dz16;\n    logic signed [17:0] sdz16;\n"
                  "    logic signed [17:0] sdz2;\n    logic [1:0] stereo;\n  } layer_const_t;\n\n");
  std::fprintf(f, "  // dz16 = rnd(dz, 1), sdz16 = s dz16, sdz2 = s dz2; stereo: 0 x layer, 1 u layer, 3 v layer\n");
  std::fprintf(f, "  function automatic layer_const_t layer_const(input logic [3:0] layer);\n    case (layer)\n");
  for (int l = 0; l < kLayers; ++l)
  {
    const int dz16 = (layers[l].dz + 1) >> 1;
    std::fprintf(f, "      4'd%d: layer_const = '{%s, %s, %s, %s, %s, %s, 2'd%d};\n", l, literal(layers[l].dz).c_str(),
                 literal(layers[l].dz2).c_str(), literal(layers[l].dz3).c_str(), literal(dz16).c_str(),
                 literal(layers[l].stereo * dz16).c_str(), literal(layers[l].stereo * layers[l].dz2).c_str(),
                 layers[l].stereo & 3);
  }
  std::fprintf(f, "      default: layer_const = '0;\n    endcase\n  endfunction\n\n");

  std::fprintf(f, "  localparam int WEIGHT_BASE = %d;\n\n", kLeverageEntries);

  // reciprocal seeds, one copy in each solve lane
  std::fprintf(f, "  function automatic logic [16:0] recip_seed(input logic [6:0] index);\n    case (index)\n");
  for (unsigned i = 0; i < 128; ++i)
    std::fprintf(f, "      7'd%u: recip_seed = 17'd%d;\n", i, reciprocal_seed(i));
  std::fprintf(f, "      default: recip_seed = '0;\n    endcase\n  endfunction\n\n");

  // solve program
  std::fprintf(f, "  typedef struct packed {\n"
                  "    logic       first, last, prod, neg;\n"
                  "    logic       qcol;\n"
                  "    logic [4:0] pa, qa, ba;\n"
                  "    logic [2:0] bsel;\n"
                  "    logic       asel, bmul;\n"
                  "    logic [2:0] shp, ej, post;\n"
                  "    logic [4:0] dst;\n"
                  "    logic       wd;\n"
                  "    logic [2:0] di;\n"
                  "    logic       zw;\n"
                  "    logic [4:0] dnext;\n"
                  "    logic       fin;\n"
                  "  } uop_t;\n\n");
  std::fprintf(f, "  function automatic uop_t solve_op(input logic [6:0] pc);\n    case (pc)\n");
  for (size_t i = 0; i < program.size(); ++i) {
    const Op& o = program[i];
    std::fprintf(f,
                 "      7'd%zu: solve_op = '{1'b%d, 1'b%d, 1'b%d, 1'b%d, 1'b%d, 5'd%d, 5'd%d, 5'd%d, 3'd%d, 1'b%d, "
                 "1'b%d, 3'd%d, 3'd%d, 3'd%d, 5'd%d, 1'b%d, 3'd%d, 1'b%d, 5'd%d, 1'b%d};\n",
                 i, o.first, o.last, o.prod, o.neg, in_column0(o.qa), o.pa % kColumn0,
                 o.qa % kColumn0, o.ba, o.bsel, o.asel, o.bmul, o.shp, o.ej, o.post, o.dst, o.wd, o.di, o.zw, o.dnext,
                 o.fin);
  }
  std::fprintf(f, "      default: solve_op = '0;\n    endcase\n  endfunction\n\n");
  std::fprintf(f, "  // Issue fields of a step, {dnext, last, fin}, for the per-slot issue registers\n");
  std::fprintf(f, "  function automatic logic [6:0] solve_step(input logic [6:0] pc);\n    case (pc)\n");
  for (size_t i = 0; i < program.size(); ++i)
    std::fprintf(f, "      7'd%zu: solve_step = {5'd%d, 1'b%d, 1'b%d};\n", i, program[i].dnext, program[i].last, program[i].fin);
  std::fprintf(f, "      default: solve_step = '0;\n    endcase\n  endfunction\n\n");
  std::fprintf(f, "endpackage\n\n");

  // leverage and weight ROM, one EBR read on both ports
  std::fprintf(f, "// Leverage entries at 0..575, weights at 576..824\n");
  std::fprintf(f, "module lean_table_rom (\n  input  logic        clk,\n  input  logic [9:0]  addr_a,\n"
                  "  output logic [16:0] data_a,\n  input  logic [9:0]  addr_b,\n  output logic [16:0] data_b\n);\n\n"
                  "  logic [16:0] table_data [0:1023];\n\n  initial begin\n");
  for (int a = 0; a < 1024; ++a) {
    unsigned v = 0;
    if (a < kLeverageEntries) v = leverage_entry(a / 48, a / 16 % 3, a % 16);
    else if (a < kLeverageEntries + int(kLeverageIndexMax) + 1) v = unsigned(leverage_weight(a - kLeverageEntries));
    std::fprintf(f, "    table_data[%d] = 17'd%u;\n", a, v);
  }
  std::fprintf(f, "  end\n\n  always_ff @(posedge clk) begin\n    data_a <= table_data[addr_a];\n"
                  "    data_b <= table_data[addr_b];\n  end\n\nendmodule\n");
  if (std::fclose(f) != 0) {
    std::fprintf(stderr, "lean_gen: cannot write %s\n", argv[1]);
    return 1;
  }
  std::printf("lean_gen: %zu solve ops, %d cycles for one context\n", program.size(), length);
  return 0;
}
