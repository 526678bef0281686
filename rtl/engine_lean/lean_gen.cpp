// Writes lean_tables.sv: the lean engine's constant tables and the shared solve unit's program
#include <algorithm>
#include <cstdio>
#include <cstdlib>
#include <initializer_list>
#include <string>
#include <vector>

#include "fit.hpp"
#include "geometry.hpp"

using namespace trkfit;

namespace {

// Distances from the operand read of an op to the first operand read that
// can see its result. Every unit writes its files at the end of the stage
// that forms the result, so a read in the next cycle sees it.
constexpr int kDotLatency = 5;    // product, pair sum, accumulate, rounding and saturation
constexpr int kNormLatency = 6;   // last beat of a pivot to its -m, seed and exponent
constexpr int kRecipLatency = 4;  // epsilon and X: a fixed shift and one adder, then saturation
constexpr int kScaleLatency = 4;  // L and z: a shift by the exponent, then rounding and saturation

// An op due at local time t is granted in cycle start + 1 + t at the
// earliest and reads in the second cycle after its grant. Base pair p is
// written at the end of cycle start + p and column-0 entry i at the end of
// start + 1 + i, so their first reads may be at local times p - 2 and i - 1.
// A result leaves on the delta port five cycles after its read.
constexpr int kReadOffset = 3;
constexpr int kBaseLead = 2;
constexpr int kColumn0Lead = 1;
constexpr int kPortOffset = 5;

constexpr int kTimeBits = 7;
constexpr int kIndexBits = 5;

// Files of the solve unit, each with the entries one context may use
enum File { kBaseEven, kBaseOdd, kColumn0, kP0, kP1, kQ0, kQ1, kQ2, kPending, kZ, kNorm, kRecip, kFileCount };
const char* const kFileName[kFileCount] = {"base even", "base odd", "column 0", "P0", "P1", "Q0",
                                           "Q1", "Q2", "pending", "z", "norm", "recip"};
const int kFileDepth[kFileCount] = {8, 8, 5, 5, 5, 4, 4, 1, 4, 5, 2, 2};

struct Place {
  File file;
  int slot;
};

struct Value {
  std::string name;
  std::vector<Place> places;
  int writer = -1;  // op that forms it, or -1 for a drained entry
  int latency = 0;
  int lead = 0;     // drained entry: first local time it may be read
};

std::vector<Value> values;

int drained(const std::string& name, Place place, int lead) {
  values.push_back({name, {place}, -1, 0, lead});
  return int(values.size()) - 1;
}

enum Unit { kDot, kScale };
enum Post { kRnd4 = 0, kRnd2 = 1, kWhole = 2, kPivot = 3 };
enum Kind { kEps = 0, kRecipX = 1, kScaleL = 2, kScaleZ = 3 };

// A dot product term, L x q. Even k goes to multiplier 0, odd k to multiplier 1.
struct Term {
  int k, l, q;
};

struct Op {
  std::string name;
  Unit unit = kDot;
  // dot pair
  int base = -1;
  int shift = 0;  // 0, 1, 2 for 9, 11, 13
  Post post = kWhole;
  std::vector<std::vector<Term>> beats;
  int delta = -1;  // index on the delta port
  // reciprocal and scale multiplier
  Kind kind = kEps;
  int column = 0;
  std::vector<int> reads;  // scale operands
  int operand_b = -1;      // u or Y of an L or z op
  int result = -1;
  int time = -1;
  int priority = 0;

  int length() const { return unit == kDot ? int(beats.size()) : 1; }
};

std::vector<Op> ops;

int new_value(const std::string& name, std::vector<Place> places, int writer, int latency) {
  values.push_back({name, std::move(places), writer, latency, 0});
  return int(values.size()) - 1;
}

// Slots of the z file are handed out in program order, those of the P and Q
// files once the program is complete (assign_banks, assign_slots), and those
// of the other files where the value is made
int next_slot[kFileCount];
Place place(File file) { return {file, next_slot[file]++}; }
Place later(File file) { return {file, -1}; }

// Beats hold one even and one odd term at most, filled in the order given,
// so the newest operands go last
std::vector<std::vector<Term>> pack(const std::vector<Term>& terms) {
  std::vector<std::vector<Term>> beats;
  for (const Term& t : terms) {
    const bool taken = !beats.empty() && std::any_of(beats.back().begin(), beats.back().end(),
                                                     [&](const Term& o) { return o.k % 2 == t.k % 2; });
    if (beats.empty() || taken)
      beats.push_back({t});
    else
      beats.back().push_back(t);
  }
  if (beats.empty()) beats.push_back({});
  return beats;
}

int add_dot(const std::string& name, int base, const std::vector<Term>& terms, int shift, Post post) {
  Op op;
  op.name = name;
  op.unit = kDot;
  op.base = base;
  op.beats = pack(terms);
  op.shift = shift;
  op.post = post;
  ops.push_back(op);
  return int(ops.size()) - 1;
}

int add_scale(const std::string& name, Kind kind, int column, std::vector<int> reads, int operand_b) {
  Op op;
  op.name = name;
  op.unit = kScale;
  op.kind = kind;
  op.column = column;
  op.reads = std::move(reads);
  op.operand_b = operand_b;
  if (operand_b >= 0) op.reads.push_back(operand_b);
  ops.push_back(op);
  return int(ops.size()) - 1;
}

std::string index_name(const char* what, int i, int j) { return what + std::to_string(i) + std::to_string(j); }

// Base entries column by column: A_jj to A_4j, then g_j
int base_column(int j) { return j * (13 - j) / 2; }
int base_slot(int pair) { return pair == 0 ? 0 : pair - 2; }

int base_entry(int n, const std::string& name) {
  const int pair = n / 2;
  if (pair == 1 || pair == 2) return -1;
  return drained(name, {n % 2 ? kBaseOdd : kBaseEven, base_slot(pair)}, pair - kBaseLead);
}

int a_entry(int i, int j) { return base_entry(base_column(j) + i - j, index_name("A", i, j)); }
int g_entry(int j) { return base_entry(base_column(j) + kParams - j, "g" + std::to_string(j)); }

void build() {
  int u[kParams][kParams], l[kParams][kParams], y[kParams], z[kParams], delta[kParams];
  int norm[kParams], x[kParams];

  for (int i = 1; i < kParams; ++i) u[i][0] = drained(index_name("u", i, 0), {kColumn0, i - 1}, i - 1 - kColumn0Lead);
  y[0] = drained("Y0", {kColumn0, kParams - 1}, kParams - 1 - kColumn0Lead);

  for (int j = 0; j < kParams; ++j) {
    std::vector<Term> terms;
    for (int k = 0; k < j; ++k) terms.push_back({k, l[j][k], u[j][k]});
    const int pivot = add_dot("d" + std::to_string(j), a_entry(j, j), terms, 0, kPivot);
    ops[size_t(pivot)].column = j;
    norm[j] = ops[size_t(pivot)].result = new_value("norm" + std::to_string(j), {{kNorm, j % 2}}, pivot, kNormLatency);

    const int eps_op = add_scale("eps" + std::to_string(j), kEps, j, {norm[j]}, -1);
    const int eps = ops[size_t(eps_op)].result =
        new_value("eps" + std::to_string(j), {{kRecip, j % 2}}, eps_op, kRecipLatency);
    const int x_op = add_scale("X" + std::to_string(j), kRecipX, j, {norm[j], eps}, -1);
    x[j] = ops[size_t(x_op)].result = new_value("X" + std::to_string(j), {{kRecip, j % 2}}, x_op, kRecipLatency);

    if (j > 0) {
      for (int i = j + 1; i < kParams; ++i) {
        terms.clear();
        for (int k = 0; k < j; ++k) terms.push_back({k, l[i][k], u[j][k]});
        const int op = add_dot(index_name("u", i, j), a_entry(i, j), terms, 0, kRnd4);
        u[i][j] = ops[size_t(op)].result =
            new_value(index_name("u", i, j), {later(j % 2 ? kQ1 : kQ0), {kPending, i - 1}}, op, kDotLatency);
      }
      terms.clear();
      for (int k = 0; k < j; ++k) terms.push_back({k, l[j][k], y[k]});
      const int op = add_dot("Y" + std::to_string(j), g_entry(j), terms, 1, kRnd2);
      std::vector<Place> places;
      if (j < kParams - 1) places.push_back(later(j % 2 ? kQ1 : kQ0));
      places.push_back({kPending, j - 1});
      y[j] = ops[size_t(op)].result = new_value("Y" + std::to_string(j), places, op, kDotLatency);
    }

    for (int i = j + 1; i < kParams; ++i) {
      const int op = add_scale(index_name("L", i, j), kScaleL, j, {norm[j], x[j]}, u[i][j]);
      l[i][j] = ops[size_t(op)].result =
          new_value(index_name("L", i, j), {later(kP0)}, op, kScaleLatency);
    }
    const int op = add_scale("z" + std::to_string(j), kScaleZ, j, {norm[j], x[j]}, y[j]);
    z[j] = ops[size_t(op)].result =
        new_value("z" + std::to_string(j), {place(kZ)}, op, kScaleLatency);
    if (j == kParams - 1) values[size_t(z[j])].places.push_back(place(kQ2));
  }

  // delta_4 equals z_4; a dot op without terms puts it on the port
  const int last = kParams - 1;
  int op = add_dot("D" + std::to_string(last), z[last], {}, 0, kWhole);
  ops[size_t(op)].delta = last;
  ops[size_t(op)].result = new_value("D" + std::to_string(last), {}, op, kDotLatency);
  delta[last] = z[last];

  // back substitution, the oldest delta first so the newest goes in the last beat
  for (int i = kParams - 2; i >= 0; --i) {
    std::vector<Term> terms;
    for (int k = kParams - 1; k > i; --k) terms.push_back({k, l[k][i], delta[k]});
    op = add_dot("D" + std::to_string(i), z[i], terms, 2, kWhole);
    ops[size_t(op)].delta = i;
    std::vector<Place> places;
    if (i > 0) places.push_back(later(i % 2 ? kQ1 : kQ0));
    delta[i] = ops[size_t(op)].result = new_value("D" + std::to_string(i), places, op, kDotLatency);
  }
}

// Values an op reads, in any file
std::vector<int> read_values(const Op& op) {
  if (op.unit == kScale) return op.reads;
  std::vector<int> list;
  if (op.base >= 0) list.push_back(op.base);
  for (const auto& beat : op.beats)
    for (const Term& t : beat) {
      list.push_back(t.l);
      list.push_back(t.q);
    }
  return list;
}

// The two L operands of a beat must come from different banks. The factor's
// L values, made with a P0 place of no slot yet, are split between P0 and P1
// by a two-colouring of the beats that pair them, each connected group
// turned whichever way evens out the banks.
bool assign_banks() {
  std::vector<int> factor;
  for (size_t v = 0; v < values.size(); ++v)
    if (values[v].places.size() == 1 && values[v].places[0].file == kP0 && values[v].places[0].slot < 0)
      factor.push_back(int(v));
  const size_t n = factor.size();
  auto index = [&](int v) { return int(std::find(factor.begin(), factor.end(), v) - factor.begin()); };
  std::vector<std::vector<int>> pairs(n);
  for (const Op& op : ops)
    for (const auto& beat : op.beats)
      if (beat.size() == 2) {
        const int a = index(beat[0].l), b = index(beat[1].l);
        pairs[size_t(a)].push_back(b);
        pairs[size_t(b)].push_back(a);
      }

  std::vector<int> colour(n, -1), group(n, -1);
  int groups = 0;
  for (size_t start = 0; start < n; ++start) {
    if (colour[start] >= 0) continue;
    std::vector<int> stack = {int(start)};
    colour[start] = 0;
    group[start] = groups;
    while (!stack.empty()) {
      const int a = stack.back();
      stack.pop_back();
      for (int b : pairs[size_t(a)]) {
        if (colour[size_t(b)] < 0) {
          colour[size_t(b)] = 1 - colour[size_t(a)];
          group[size_t(b)] = groups;
          stack.push_back(b);
        } else if (colour[size_t(b)] == colour[size_t(a)]) {
          std::fprintf(stderr, "lean_gen: the L operands cannot be split between two banks\n");
          return false;
        }
      }
    }
    ++groups;
  }

  int best = -1, best_size = 1 << 30;
  for (int flip = 0; flip < (1 << groups); ++flip) {
    int in_p1 = 0;
    for (size_t a = 0; a < n; ++a) in_p1 += colour[a] ^ (flip >> group[a] & 1);
    const int size = std::max(in_p1, int(n) - in_p1);
    if (size < best_size) best = flip, best_size = size;
  }
  for (size_t a = 0; a < n; ++a)
    values[size_t(factor[a])].places[0] = place((colour[a] ^ (best >> group[a] & 1)) ? kP1 : kP0);
  return true;
}

// A Q slot is given again once every reader of its value comes before the
// new value's writer in program order. The schedule's own check then makes
// sure that this order also holds in time.
void assign_slots() {
  std::vector<std::vector<int>> readers(values.size());
  for (size_t o = 0; o < ops.size(); ++o)
    for (int v : read_values(ops[o])) readers[size_t(v)].push_back(int(o));
  for (File file : {kQ0, kQ1}) {
    std::vector<int> last_reader;
    for (Value& v : values)
      for (Place& p : v.places) {
        if (p.file != file || p.slot >= 0) continue;
        int slot = 0;
        while (slot < int(last_reader.size()) && last_reader[size_t(slot)] >= v.writer) ++slot;
        if (slot == int(last_reader.size())) last_reader.push_back(0);
        int last = v.writer;
        for (int r : readers[size_t(&v - &values[0])]) last = std::max(last, r);
        last_reader[size_t(slot)] = last;
        p.slot = slot;
      }
  }
}

// The place each reader takes a value from: the dot pair reads the Q banks,
// P banks, base and z files, the scale multiplier the pending, norm and
// recip files, and both read column 0
const Place& place_in(const Value& v, std::initializer_list<File> files) {
  for (const Place& p : v.places)
    for (File f : files)
      if (p.file == f) return p;
  std::fprintf(stderr, "lean_gen: %s has no place the reader can use\n", v.name.c_str());
  std::exit(1);
}

struct Read {
  int value;
  Place place;
};

// Values read by each beat of an op (a scale op has one beat)
std::vector<std::vector<Read>> beat_reads(const Op& op) {
  auto read = [](int v, std::initializer_list<File> files) { return Read{v, place_in(values[size_t(v)], files)}; };
  if (op.unit == kScale) {
    std::vector<Read> reads;
    for (int v : op.reads)
      reads.push_back(read(v, v == op.operand_b ? std::initializer_list<File>{kPending, kColumn0}
                                                : std::initializer_list<File>{kNorm, kRecip}));
    return {reads};
  }
  std::vector<std::vector<Read>> reads(op.beats.size());
  if (op.base >= 0) reads[0].push_back(read(op.base, {kBaseEven, kBaseOdd, kZ}));
  for (size_t b = 0; b < op.beats.size(); ++b)
    for (const Term& t : op.beats[b]) {
      reads[b].push_back(read(t.l, {kP0, kP1}));
      reads[b].push_back(read(t.q, {kQ0, kQ1, kQ2, kColumn0}));
    }
  return reads;
}

// Local time from which op may read value v in beat b
int ready_time(int v, int b) {
  const Value& value = values[size_t(v)];
  if (value.writer < 0) return value.lead - b;
  const Op& writer = ops[size_t(value.writer)];
  if (writer.time < 0) return 1000000;
  return writer.time + writer.length() - 1 + value.latency - b;
}

// Occupants of every file slot in program order, with their readers
struct Occupant {
  int value;
  std::vector<int> readers;
};
std::vector<Occupant> occupants[kFileCount][8];

void collect_occupants() {
  for (size_t v = 0; v < values.size(); ++v)
    for (const Place& p : values[v].places) occupants[p.file][p.slot].push_back({int(v), {}});
  for (size_t o = 0; o < ops.size(); ++o)
    for (const auto& reads : beat_reads(ops[o]))
      for (const Read& r : reads)
        for (Occupant& occ : occupants[r.place.file][r.place.slot])
          if (occ.value == r.value && std::find(occ.readers.begin(), occ.readers.end(), int(o)) == occ.readers.end())
            occ.readers.push_back(int(o));
}

// A result may overwrite a slot once every reader of the slot's previous
// value has a local time before the writer's. Issue is in local-time order
// within a context, so the reads have then been made.
bool slot_free(int op, int time) {
  const int v = ops[size_t(op)].result;
  if (v < 0) return true;
  for (const Place& p : values[size_t(v)].places) {
    const auto& list = occupants[p.file][p.slot];
    for (size_t n = 1; n < list.size(); ++n) {
      if (list[n].value != v) continue;
      const Occupant& before = list[n - 1];
      const int before_writer = values[size_t(before.value)].writer;
      if (before_writer >= 0 && (ops[size_t(before_writer)].time < 0 || ops[size_t(before_writer)].time >= time))
        return false;
      for (int r : before.readers)
        if (r != op && (ops[size_t(r)].time < 0 || ops[size_t(r)].time >= time)) return false;
    }
  }
  return true;
}

bool ready(int op, int time) {
  const auto reads = beat_reads(ops[size_t(op)]);
  for (size_t b = 0; b < reads.size(); ++b)
    for (const Read& r : reads[b])
      if (ready_time(r.value, int(b)) > time) return false;
  return slot_free(op, time);
}

// Priority: the longest chain of distances from the op to the end of the solve
void prioritise() {
  for (size_t n = ops.size(); n-- > 0;) {
    Op& op = ops[n];
    op.priority = op.length() + kPortOffset;
    const int v = op.result;
    for (size_t c = n + 1; c < ops.size(); ++c) {
      const auto reads = beat_reads(ops[c]);
      for (size_t b = 0; b < reads.size(); ++b)
        if (std::any_of(reads[b].begin(), reads[b].end(), [&](const Read& r) { return r.value == v; }))
          op.priority = std::max(op.priority, op.length() - 1 + values[size_t(v)].latency - int(b) + ops[c].priority);
    }
  }
}

// List schedule of one solve alone: in every local time each free unit takes
// the ready op with the longest chain ahead of it
void schedule() {
  size_t left = ops.size();
  int dot_free = 0;
  for (int time = 0; left > 0 && time < 1000; ++time)
    for (Unit unit : {kDot, kScale}) {
      if (unit == kDot && time < dot_free) continue;
      int best = -1;
      for (size_t o = 0; o < ops.size(); ++o)
        if (ops[o].time < 0 && ops[o].unit == unit && ready(int(o), time) &&
            (best < 0 || ops[o].priority > ops[size_t(best)].priority))
          best = int(o);
      if (best < 0) continue;
      ops[size_t(best)].time = time;
      --left;
      if (unit == kDot) dot_free = time + ops[size_t(best)].length();
    }
}

// Checks the schedule from the op times alone, apart from how they were found
bool verify() {
  bool ok = true;
  auto fail = [&](const std::string& what) {
    std::fprintf(stderr, "lean_gen: %s\n", what.c_str());
    ok = false;
  };
  std::vector<int> dot_use, scale_use;
  for (const Op& op : ops) {
    if (op.time < 0) {
      fail(op.name + " is not scheduled");
      continue;
    }
    for (int b = 0; b < op.length(); ++b) (op.unit == kDot ? dot_use : scale_use).push_back(op.time + b);
  }
  for (auto* use : {&dot_use, &scale_use}) {
    std::sort(use->begin(), use->end());
    if (std::adjacent_find(use->begin(), use->end()) != use->end()) fail("two ops of one unit share a local time");
  }

  // every read after its value is written, drained entries included
  for (const Op& op : ops) {
    const auto reads = beat_reads(op);
    for (size_t b = 0; b < reads.size(); ++b)
      for (const Read& r : reads[b]) {
        const Value& value = values[size_t(r.value)];
        const int read = op.time + int(b);
        if (value.writer < 0 && read < value.lead)
          fail(op.name + " reads drained entry " + value.name + " at " + std::to_string(read) +
               " before the drain writes it (" + std::to_string(value.lead) + ")");
        if (value.writer >= 0) {
          const Op& writer = ops[size_t(value.writer)];
          const int written = writer.time + writer.length() - 1 + value.latency;
          if (read < written)
            fail(op.name + " reads " + value.name + " at " + std::to_string(read) + ", " +
                 std::to_string(written - read) + " cycles inside its distance");
        }
      }
  }

  // no slot overwritten before every reader of its previous value has read it
  for (int f = 0; f < kFileCount; ++f)
    for (int s = 0; s < 8; ++s) {
      const auto& list = occupants[f][s];
      for (size_t n = 1; n < list.size(); ++n) {
        const int writer = values[size_t(list[n].value)].writer;
        const int before_writer = values[size_t(list[n - 1].value)].writer;
        if (writer < 0) continue;
        if (before_writer >= 0 && ops[size_t(before_writer)].time >= ops[size_t(writer)].time)
          fail(std::string(kFileName[f]) + " slot " + std::to_string(s) + " written out of order");
        for (int r : list[n - 1].readers)
          if (r != writer && ops[size_t(r)].time >= ops[size_t(writer)].time)
            fail(ops[size_t(writer)].name + " overwrites " + values[size_t(list[n - 1].value)].name + " in " +
                 kFileName[f] + " before " + ops[size_t(r)].name + " reads it");
      }
    }

  for (const Value& v : values)
    for (const Place& p : v.places)
      if (p.slot >= kFileDepth[p.file]) fail(v.name + " does not fit the " + kFileName[p.file] + " file");
  return ok;
}

std::vector<int> by_time(Unit unit) {
  std::vector<int> list;
  for (size_t o = 0; o < ops.size(); ++o)
    if (ops[o].unit == unit) list.push_back(int(o));
  std::sort(list.begin(), list.end(), [](int a, int b) { return ops[size_t(a)].time < ops[size_t(b)].time; });
  return list;
}

std::string literal(int v) { return (v < 0 ? "-18'sd" : "18'sd") + std::to_string(v < 0 ? -v : v); }

}  // namespace

int main(int argc, char** argv) {
  if (argc != 2) {
    std::fprintf(stderr, "usage: lean_gen output.sv\n");
    return 2;
  }
  build();
  if (!assign_banks()) return 1;
  assign_slots();
  collect_occupants();
  prioritise();
  schedule();
  if (!verify()) return 1;

  const std::vector<int> dot_ops = by_time(kDot), scale_ops = by_time(kScale);
  int dot_beats = 0;
  for (int o : dot_ops) dot_beats += ops[size_t(o)].length();
  const Op& final_dot = ops[size_t(dot_ops.back())];
  const Op& final_scale = ops[size_t(scale_ops.back())];
  if (final_dot.delta != 0 || final_scale.time >= final_dot.time) {
    std::fprintf(stderr, "lean_gen: delta_0 must be the last op of the solve\n");
    return 1;
  }
  const int length = final_dot.time + final_dot.length() - 1 + kReadOffset + kPortOffset;

  // The local clock runs on after the last op until the done pulse stops
  // the solve, and must not come round to time 0 before that
  if (length >= (1 << kTimeBits)) {
    std::fprintf(stderr, "lean_gen: a solve of %d cycles does not fit the local clock\n", length);
    return 1;
  }

  std::vector<int> dot_place;
  int dot_places = 0;
  for (int o : dot_ops) {
    if (ops[size_t(o)].length() > 1) dot_places += dot_places % 2;
    dot_place.push_back(dot_places);
    dot_places += ops[size_t(o)].length();
  }
  if (dot_places > (1 << kIndexBits) || int(scale_ops.size()) > (1 << kIndexBits)) {
    std::fprintf(stderr, "lean_gen: a program does not fit its index\n");
    return 1;
  }

  // The hold of the dot pair lasts one cycle
  for (int o : dot_ops)
    if (ops[size_t(o)].length() > 2) {
      std::fprintf(stderr, "lean_gen: %s takes more than two beats\n", ops[size_t(o)].name.c_str());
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

  // reciprocal seeds
  std::fprintf(f, "  function automatic logic [16:0] recip_seed(input logic [6:0] index);\n    case (index)\n");
  for (unsigned i = 0; i < 128; ++i)
    std::fprintf(f, "      7'd%u: recip_seed = 17'd%d;\n", i, reciprocal_seed(i));
  std::fprintf(f, "      default: recip_seed = '0;\n    endcase\n  endfunction\n\n");

  // solve program, issue by local time
  std::fprintf(f, "  // Solve program: %d dot-pair beats and %zu scale ops, %d cycles from start to done alone\n",
               dot_beats, scale_ops.size(), length);
  std::fprintf(f, "  localparam int TIME_BITS = %d;\n\n", kTimeBits);
  std::fprintf(f, "  typedef struct packed {\n"
                  "    logic dot, cont, scale;\n"
                  "  } issue_t;\n\n");

  // dot: a dot product starts, cont: it takes a second beat, scale: a scale op
  std::vector<int> starts_dot(size_t(length) + 1, 0), cont(size_t(length) + 1, 0), starts_scale(size_t(length) + 1, 0);
  for (int o : dot_ops) {
    const Op& op = ops[size_t(o)];
    starts_dot[size_t(op.time)] = 1;
    cont[size_t(op.time)] = op.length() > 1;
  }
  for (int o : scale_ops) starts_scale[size_t(ops[size_t(o)].time)] = 1;
  std::fprintf(f, "  // Ops due at local time 0, and at the time after the one given\n");
  std::fprintf(f, "  localparam issue_t ISSUE_FIRST = '{1'b%d, 1'b%d, 1'b%d};\n\n", starts_dot[0], cont[0],
               starts_scale[0]);
  std::fprintf(f, "  function automatic issue_t issue_next(input logic [%d:0] at);\n    case (at)\n", kTimeBits - 1);
  for (int t = 0; t < length; ++t)
    if (starts_dot[size_t(t + 1)] || cont[size_t(t + 1)] || starts_scale[size_t(t + 1)])
      std::fprintf(f, "      %d'd%d: issue_next = '{1'b%d, 1'b%d, 1'b%d};\n", kTimeBits, t,
                   starts_dot[size_t(t + 1)], cont[size_t(t + 1)], starts_scale[size_t(t + 1)]);
  std::fprintf(f, "      default: issue_next = '0;\n    endcase\n  endfunction\n\n");

  std::fprintf(f, "  // Place in the program of the op at each local time. A dot product of two\n"
                  "  // beats starts at an even place, and its second beat takes the odd one.\n");
  std::fprintf(f, "  function automatic logic [%d:0] dot_index(input logic [%d:0] at);\n    case (at)\n",
               kIndexBits - 1, kTimeBits - 1);
  for (size_t n = 0; n < dot_ops.size(); ++n)
    std::fprintf(f, "      %d'd%d: dot_index = %d'd%d;\n", kTimeBits, ops[size_t(dot_ops[n])].time, kIndexBits,
                 dot_place[n]);
  std::fprintf(f, "      default: dot_index = '0;\n    endcase\n  endfunction\n\n");
  std::fprintf(f, "  function automatic logic [%d:0] scale_index(input logic [%d:0] at);\n    case (at)\n",
               kIndexBits - 1, kTimeBits - 1);
  for (size_t n = 0; n < scale_ops.size(); ++n)
    std::fprintf(f, "      %d'd%d: scale_index = %d'd%zu;\n", kTimeBits, ops[size_t(scale_ops[n])].time, kIndexBits, n);
  std::fprintf(f, "      default: scale_index = '0;\n    endcase\n  endfunction\n\n");

  // solve program, dot pair
  std::fprintf(f, "  typedef struct packed {\n"
                  "    logic       first, last, use0, use1, swap;\n"
                  "    logic [2:0] p0, p1;\n"
                  "    logic [1:0] q0_from;\n"
                  "    logic [2:0] q0;\n"
                  "    logic [1:0] q1;\n"
                  "    logic [1:0] shift, base_from;\n"
                  "    logic [2:0] base;\n"
                  "    logic [1:0] post;\n"
                  "    logic       column;\n"
                  "    logic       to_q0, to_q1;\n"
                  "    logic [1:0] q_slot;\n"
                  "    logic       to_pending;\n"
                  "    logic [1:0] pending_slot;\n"
                  "    logic       to_port;\n"
                  "    logic [2:0] delta;\n"
                  "    logic       fin;\n"
                  "  } dot_op_t;\n\n");
  std::fprintf(f, "  // q0_from: 0 Q0, 1 column 0, 2 Q2; base_from: 0 even, 1 odd, 2 z; shift: 9, 11, 13;\n"
                  "  // post: rnd 4, rnd 2, none, pivot\n");
  std::fprintf(f, "  function automatic dot_op_t dot_op(input logic [%d:0] index);\n    case (index)\n",
               kIndexBits - 1);
  for (size_t n = 0; n < dot_ops.size(); ++n) {
    const Op& op = ops[size_t(dot_ops[n])];
    const Value* result = op.result >= 0 ? &values[size_t(op.result)] : nullptr;
    for (size_t b = 0; b < op.beats.size(); ++b) {
      int use0 = 0, use1 = 0, swap = 0, p0 = 0, p1 = 0, q0_from = 0, q0 = 0, q1 = 0, p1_terms = 0;
      for (const Term& t : op.beats[b]) {
        const Place& lp = place_in(values[size_t(t.l)], {kP0, kP1});
        const Place& qp = place_in(values[size_t(t.q)], {kQ0, kQ1, kQ2, kColumn0});
        if (lp.file == kP0)
          p0 = lp.slot;
        else
          p1 = lp.slot, ++p1_terms;
        // multiplier 0 takes its L from P1 and multiplier 1 from P0 when crossed
        if (t.k % 2 == 0) {
          use0 = 1;
          swap = lp.file == kP1;
          q0_from = qp.file == kQ0 ? 0 : qp.file == kColumn0 ? 1 : 2;
          q0 = qp.slot;
        } else {
          use1 = 1;
          if (op.beats[b].size() == 1) swap = lp.file == kP0;
          q1 = qp.slot;
          if (qp.file != kQ1) {
            std::fprintf(stderr, "lean_gen: odd term of %s is not in Q1\n", op.name.c_str());
            return 1;
          }
        }
      }
      if (use0 && use1 && p1_terms != 1) {
        std::fprintf(stderr, "lean_gen: both L operands of a beat of %s are in one bank\n", op.name.c_str());
        return 1;
      }
      int base_from = 0, base = 0;
      if (op.base >= 0 && b == 0) {
        const Place& bp = place_in(values[size_t(op.base)], {kBaseEven, kBaseOdd, kZ});
        base_from = bp.file == kBaseEven ? 0 : bp.file == kBaseOdd ? 1 : 2;
        base = bp.slot;
      }
      const bool last = b + 1 == op.beats.size();
      int to_q0 = 0, to_q1 = 0, q_slot = 0, to_pending = 0, pending_slot = 0;
      if (last && result && op.post != kPivot)
        for (const Place& p : result->places) {
          if (p.file == kQ0) to_q0 = 1, q_slot = p.slot;
          if (p.file == kQ1) to_q1 = 1, q_slot = p.slot;
          if (p.file == kPending) to_pending = 1, pending_slot = p.slot;
        }
      const int to_port = last && op.delta >= 0;
      const int fin = last && &op == &final_dot;
      std::fprintf(f,
                   "      %d'd%d: dot_op = '{1'b%d, 1'b%d, 1'b%d, 1'b%d, 1'b%d, 3'd%d, 3'd%d, 2'd%d, 3'd%d, 2'd%d, "
                   "2'd%d, 2'd%d, 3'd%d, 2'd%d, 1'b%d, 1'b%d, 1'b%d, 2'd%d, 1'b%d, 2'd%d, 1'b%d, 3'd%d, 1'b%d}; "
                   "// %s, local time %d\n",
                   kIndexBits, dot_place[n] + int(b), b == 0, last, use0, use1, swap, p0, p1, q0_from, q0, q1, op.shift,
                   base_from, base, op.post, op.column % 2, to_q0, to_q1, q_slot, to_pending, pending_slot, to_port,
                   std::max(op.delta, 0), fin, op.name.c_str(), op.time + int(b));
    }
  }
  std::fprintf(f, "      default: dot_op = '0;\n    endcase\n  endfunction\n\n");

  // solve program, reciprocal and scale multiplier
  std::fprintf(f, "  typedef struct packed {\n"
                  "    logic [1:0] kind;\n"
                  "    logic       column;\n"
                  "    logic       b_column0;\n"
                  "    logic [2:0] b_slot;\n"
                  "    logic [1:0] to;\n"
                  "    logic [2:0] slot;\n"
                  "  } scale_op_t;\n\n");
  std::fprintf(f, "  // kind: epsilon, X, L, z; to: 0 P0, 1 P1, 2 z, 3 z and Q2\n");
  std::fprintf(f, "  function automatic scale_op_t scale_op(input logic [%d:0] index);\n    case (index)\n",
               kIndexBits - 1);
  int scale_index = 0;
  for (int o : scale_ops) {
    const Op& op = ops[size_t(o)];
    int b_column0 = 0, b_slot = 0, to = 0, slot = 0;
    if (op.operand_b >= 0) {
      const Place& bp = place_in(values[size_t(op.operand_b)], {kPending, kColumn0});
      b_column0 = bp.file == kColumn0;
      b_slot = bp.slot;
    }
    if (op.kind == kScaleL || op.kind == kScaleZ) {
      const Place& rp = values[size_t(op.result)].places[0];
      to = rp.file == kP0 ? 0 : rp.file == kP1 ? 1 : values[size_t(op.result)].places.size() == 1 ? 2 : 3;
      slot = rp.slot;
    }
    std::fprintf(f, "      %d'd%d: scale_op = '{2'd%d, 1'b%d, 1'b%d, 3'd%d, 2'd%d, 3'd%d}; // %s, local time %d\n",
                 kIndexBits, scale_index++, op.kind, op.column % 2, b_column0, b_slot, to, slot, op.name.c_str(),
                 op.time);
  }
  std::fprintf(f, "      default: scale_op = '0;\n    endcase\n  endfunction\n\n");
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
  std::printf("lean_gen: %d dot-pair beats, %zu scale ops, %d cycles from start to done for one solve alone\n",
              dot_beats, scale_ops.size(), length);
  return 0;
}
