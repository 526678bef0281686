// Fixed-point fit, a line-by-line transcription of the fit arithmetic document
#include <stdexcept>

#include "fit.hpp"

namespace trkfit {

namespace {

// Round half up: add half an LSB, then shift right arithmetically
int64_t round_shift(int64_t value, int shift) {
  if (shift <= 0) return value * (int64_t(1) << -shift);
  return (value + (int64_t(1) << (shift - 1))) >> shift;
}

int64_t saturate(int64_t value, int width) {
  const int64_t high = (int64_t(1) << (width - 1)) - 1;
  const int64_t low = -(int64_t(1) << (width - 1));
  return value > high ? high : (value < low ? low : value);
}

bool fits(int64_t value, int width) { return saturate(value, width) == value; }

// Adder widths are stated in the arithmetic document; exceeding one is a model error
int64_t checked(int64_t value, int width) {
  if (!fits(value, width)) throw std::logic_error("value wider than its stated format");
  return value;
}

int64_t magnitude(int64_t value) { return value < 0 ? -value : value; }

// One MULT18X18D product; a wider operand is a model error, never a silent extension
struct Multiplier {
  unsigned count = 0;
  int64_t operator()(int64_t a, int64_t b) {
    if (!fits(a, 18) || !fits(b, 18)) throw std::logic_error("multiplier operand wider than 18 bits");
    ++count;
    return a * b;
  }
};

// Normal matrix entries in row-major lower-triangle order
constexpr int kEntries = 15;
int entry(int i, int j) { return i >= j ? i * (i + 1) / 2 + j : j * (j + 1) / 2 + i; }

using Accumulators = SolveSums;

struct LayerState {
  int32_t h2 = 0;        // dz'^2 (1 + k dz'), LSB 2^-16
  int64_t predict = 0;   // seed prediction in x units, LSB 2^-5 U
  int32_t residual = 0;  // chosen hit against the prediction, LSB 2^-5 U
};

// Contribution of one hit to the accumulators, the same products for add and downdate
Accumulators contribution(const LayerConst& lc, const LayerState& ls, Multiplier& mul) {
  const int64_t s = lc.stereo;
  const int64_t one = int64_t(1) << 16;
  const int64_t dz16 = round_shift(lc.dz, 1);
  const int64_t dz_h2 = round_shift(mul(lc.dz, ls.h2), 17);
  const int64_t h2_h2 = round_shift(mul(ls.h2, ls.h2), 16);
  const int64_t dz_r = round_shift(mul(lc.dz, ls.residual), 17);
  const int64_t h2_r = round_shift(mul(ls.h2, ls.residual), 16);

  Accumulators c;
  c.a[entry(0, 0)] = one;
  c.a[entry(1, 0)] = dz16;
  c.a[entry(2, 0)] = ls.h2;
  c.a[entry(3, 0)] = s * one;
  c.a[entry(4, 0)] = s * dz16;
  c.a[entry(1, 1)] = lc.dz2;
  c.a[entry(2, 1)] = dz_h2;
  c.a[entry(3, 1)] = s * dz16;
  c.a[entry(4, 1)] = s * lc.dz2;
  c.a[entry(2, 2)] = h2_h2;
  c.a[entry(3, 2)] = s * ls.h2;
  c.a[entry(4, 2)] = s * dz_h2;
  c.a[entry(3, 3)] = s * s * one;
  c.a[entry(4, 3)] = s * s * dz16;
  c.a[entry(4, 4)] = s * s * lc.dz2;
  c.g = {ls.residual, dz_r, h2_r, s * ls.residual, s * dz_r};
  return c;
}

void add(Accumulators& acc, const Accumulators& c, int sign) {
  for (int i = 0; i < kEntries; ++i) acc.a[i] = checked(acc.a[i] + sign * c.a[i], 23);
  for (int i = 0; i < kParams; ++i) acc.g[i] = checked(acc.g[i] + sign * c.g[i], 23);
}

// Table seed and one Newton step
int32_t newton(int32_t m, Multiplier& mul) {
  const int64_t x0 = reciprocal_seed(unsigned(m >> 9) & 127);
  const int64_t error = (int64_t(1) << 33) - mul(m, x0);
  const int64_t error25 = saturate(round_shift(error, 8), 18);
  return int32_t(saturate(x0 + round_shift(mul(x0, error25), 25), 18));
}

Reciprocal reciprocal(int64_t pivot, Multiplier& mul) {
  Reciprocal r;
  while ((pivot >> (r.e + 1)) != 0) ++r.e;
  const int64_t m = r.e >= 16 ? pivot >> (r.e - 16) : pivot << (16 - r.e);
  r.x = newton(int32_t(m), mul);
  return r;
}

// LDL^T solve; returns false on a pivot below the floor, whose column goes to failed
bool solve(const Accumulators& acc, int64_t pivot_floor, std::array<int32_t, kParams>& delta, Multiplier& mul,
           int* failed = nullptr, int64_t* pivots = nullptr) {
  int64_t u[kParams][kParams] = {};  // u = L d as multiplier operand, LSB 2^-12
  int64_t l[kParams][kParams] = {};  // LSB 2^-13
  Reciprocal inv[kParams];

  // factor, column by column
  for (int j = 0; j < kParams; ++j) {
    int64_t d = acc.a[entry(j, j)];
    for (int k = 0; k < j; ++k) d -= round_shift(mul(l[j][k], u[j][k]), 9);
    checked(d, 29);
    if (pivots) pivots[j] = d;
    if (d <= 0 || d < pivot_floor) {
      if (failed) *failed = j;
      return false;
    }
    inv[j] = reciprocal(d, mul);
    for (int i = j + 1; i < kParams; ++i) {
      int64_t sum = acc.a[entry(i, j)];
      for (int k = 0; k < j; ++k) sum -= round_shift(mul(l[i][k], u[j][k]), 9);
      u[i][j] = saturate(round_shift(checked(sum, 29), 4), 18);
      l[i][j] = saturate(round_shift(mul(u[i][j], inv[j].x), inv[j].e), 18);
    }
  }

  // forward substitution, LSB 2^-5 U, operand LSB 2^-3 U
  int64_t y[kParams];
  for (int i = 0; i < kParams; ++i) {
    int64_t sum = acc.g[i];
    for (int k = 0; k < i; ++k) sum -= round_shift(mul(l[i][k], y[k]), 11);
    y[i] = saturate(round_shift(checked(sum, 27), 2), 18);
  }

  // diagonal, LSB 2^-5 U
  int64_t z[kParams];
  for (int i = 0; i < kParams; ++i) z[i] = saturate(round_shift(mul(y[i], inv[i].x), inv[i].e - 1), 18);

  // back substitution, LSB 2^-5 U
  int64_t x[kParams];
  for (int i = kParams - 1; i >= 0; --i) {
    int64_t sum = z[i];
    for (int k = i + 1; k < kParams; ++k) sum -= round_shift(mul(l[k][i], x[k]), 13);
    x[i] = saturate(checked(sum, 25), 18);
  }
  for (int i = 0; i < kParams; ++i) delta[i] = int32_t(x[i]);
  return true;
}

// Leverage sum of a kept layer from the three station patterns, limited to the weight table
unsigned leverage_index(unsigned mask, int layer) {
  unsigned sum = 0;
  for (int station = 0; station < 3; ++station) sum += leverage_entry(layer, station, mask >> (4 * station) & 15);
  return sum > kLeverageIndexMax ? kLeverageIndexMax : sum;
}

// Fit residual, LSB 2^-5 U
int64_t fit_residual(const LayerConst& lc, const LayerState& ls, const std::array<int32_t, kParams>& delta,
                     Multiplier& mul) {
  int64_t shift = delta[0] + round_shift(mul(lc.dz, delta[1]), 17) + round_shift(mul(ls.h2, delta[2]), 16);
  if (lc.stereo != 0) shift += lc.stereo * (delta[3] + round_shift(mul(lc.dz, delta[4]), 17));
  return saturate(checked(ls.residual - shift, 21), 18);
}

}  // namespace

int32_t reciprocal_seed(unsigned index) {
  const int64_t denominator = 257 + 2 * int64_t(index);
  return int32_t(((int64_t(1) << 26) / denominator + 1) >> 1);
}

int32_t reciprocal_mantissa(int32_t m) {
  Multiplier mul;
  return newton(m, mul);
}

Reciprocal reciprocal(int64_t pivot) {
  Multiplier mul;
  return reciprocal(pivot, mul);
}

int solve_sums(const SolveSums& sums, unsigned pivot_floor, std::array<int32_t, kParams>& delta,
               std::array<int64_t, kParams>& pivots) {
  Multiplier mul;
  int failed = -1;
  pivots.fill(0);
  solve(sums, int64_t(pivot_floor), delta, mul, &failed, pivots.data());
  return failed;
}

double FixedFit::param(int i) const {
  if (i < 3) return seed[i] + delta[i] / 32.0;
  return seed[i] + double(int64_t(delta[i]) * kCotAlpha) / double(1 << 18);
}

FixedFit fit_fixed(const CandidateWords& words, word_t table_entry, unsigned chi2_cut, unsigned pivot_floor,
                   std::vector<SolveSums>* solves) {
  FixedFit f;
  Multiplier mul;
  const auto& layers = layer_constants();

  // unpack
  const word_t header = words[0];
  f.hit_count = unsigned(bits(header, 33, 30));
  const unsigned slots = f.hit_count > kMaxHits ? kMaxHits : f.hit_count;
  const int64_t x0 = sbits(words[1], 35, 18), tx = sbits(words[1], 17, 0);
  const int64_t y0 = sbits(words[2], 35, 18), ty = sbits(words[2], 17, 0);
  const int64_t c = sbits(words[3], 35, 18);
  f.seed = {int32_t(x0), int32_t(tx), int32_t(c), int32_t(y0), int32_t(ty)};
  const int64_t k = entry_k(table_entry);
  f.slot.fill(-1);

  // seed y in x units
  const int64_t ys0 = round_shift(mul(kTanAlpha, y0), 15);
  const int64_t tys = round_shift(mul(kTanAlpha, ty), 17);

  // prediction on every layer with a hit
  std::array<LayerState, kLayers> state{};
  unsigned hit_layers = 0;
  for (unsigned i = 0; i < slots; ++i) {
    const unsigned layer = unsigned(bits(words[4 + i], 35, 32));
    if (layer < unsigned(kLayers)) hit_layers |= 1u << layer;
  }
  for (int l = 0; l < kLayers; ++l) {
    if (!(hit_layers >> l & 1)) continue;
    const LayerConst& lc = layers[l];
    LayerState& ls = state[l];
    ls.h2 = int32_t(lc.dz2 + round_shift(mul(k, lc.dz3), 17));
    ls.predict = (x0 << 5) + round_shift(mul(tx, lc.dz), 12) + round_shift(mul(c, ls.h2), 11);
    if (lc.stereo != 0) ls.predict += lc.stereo * (ys0 + round_shift(mul(tys, lc.dz), 15));
    checked(ls.predict, 25);
  }

  // residuals and hit choice, smallest |r| on each layer, earlier slot on a tie
  std::array<int64_t, kLayers> best{};
  std::array<int32_t, kMaxHits> slot_residual{};
  for (unsigned i = 0; i < slots; ++i) {
    const word_t w = words[4 + i];
    const unsigned layer = unsigned(bits(w, 35, 32));
    if (layer >= unsigned(kLayers)) continue;
    const int64_t m = sbits(w, 17, 0);
    int64_t mx = m << 5;
    if (layers[layer].stereo != 0) mx += round_shift(mul(m, kSecMinusOne), 20);
    const int64_t r = saturate(mx - state[layer].predict, 18);
    slot_residual[i] = int32_t(r);
    if (f.slot[layer] < 0 || magnitude(r) < best[layer]) {
      f.slot[layer] = int(i);
      best[layer] = magnitude(r);
      state[layer].residual = int32_t(r);
    }
  }
  unsigned mask = hit_layers;

  // fit and outlier loop
  bool have_fit = false;
  if (unsigned(__builtin_popcount(mask)) < kFitMinHits) {
    f.flags = kFlagFewHits;
  } else {
    Accumulators acc;
    for (int l = 0; l < kLayers; ++l)
      if (mask >> l & 1) add(acc, contribution(layers[l], state[l], mul), 1);

    for (int pass = 0;; ++pass) {
      if (solves) solves->push_back(acc);
      if (!solve(acc, pivot_floor, f.delta, mul)) {
        f.flags = kFlagPivot;
        break;
      }
      f.refits = pass;

      // studentized residuals, largest |t| is the worst hit
      int worst_layer = -1;
      int64_t worst = -1;
      std::array<int64_t, kLayers> rho{}, student{}, weight{};
      for (int l = 0; l < kLayers; ++l) {
        if (!(mask >> l & 1)) continue;
        rho[l] = fit_residual(layers[l], state[l], f.delta, mul);
        weight[l] = leverage_weight(leverage_index(mask, l));
        student[l] = saturate(round_shift(mul(rho[l], weight[l]), 14), 18);
        if (magnitude(student[l]) > worst) {
          worst = magnitude(student[l]);
          worst_layer = l;
        }
      }
      const int64_t worst_sq = mul(student[worst_layer], student[worst_layer]);
      const bool outlier = worst_sq * 25 > (int64_t(chi2_cut) << 16);

      if (!outlier || pass == kMaxRefits) {
        f.chi2_sum = 0;
        for (int l = 0; l < kLayers; ++l)
          if (mask >> l & 1) f.chi2_sum += uint64_t(mul(rho[l], rho[l]));
        f.chi2 = unsigned(round_shift(int64_t(f.chi2_sum) * 25, 19));
        have_fit = true;
        if (outlier) f.flags = kFlagChi2;
        break;
      }

      // swap in another hit of the worst layer if it sits nearer the prediction without this hit
      const int l = worst_layer;
      int pick = -1;
      if (!(f.layers_swapped >> l & 1)) {
        bool other = false;
        for (unsigned i = 0; i < slots; ++i)
          other |= int(i) != f.slot[l] && unsigned(bits(words[4 + i], 35, 32)) == unsigned(l);
        if (other) {
          const int64_t deleted = round_shift(mul(student[l], weight[l]), 14);
          int64_t nearest = magnitude(deleted);
          for (unsigned i = 0; i < slots; ++i) {
            if (int(i) == f.slot[l] || unsigned(bits(words[4 + i], 35, 32)) != unsigned(l)) continue;
            const int64_t distance = magnitude(checked(slot_residual[i] - state[l].residual + deleted, 21));
            if (distance < nearest) {
              nearest = distance;
              pick = int(i);
            }
          }
        }
      }
      if (pick >= 0) {
        add(acc, contribution(layers[l], state[l], mul), -1);
        f.slot[l] = pick;
        state[l].residual = slot_residual[pick];
        add(acc, contribution(layers[l], state[l], mul), 1);
        f.layers_swapped |= 1u << l;
        continue;
      }

      add(acc, contribution(layers[l], state[l], mul), -1);
      mask &= ~(1u << l);
      f.layers_dropped |= 1u << l;
      if (unsigned(__builtin_popcount(mask)) < kFitMinHits) {
        f.flags = kFlagFewHits;
        break;
      }
    }
  }
  f.layers_kept = mask;
  f.fitted = have_fit && f.flags == 0;
  for (int l = 0; l < kLayers; ++l)
    if (mask >> l & 1) f.ids[l] = unsigned(bits(words[4 + f.slot[l]], 31, 18));

  // record
  const unsigned candidate = unsigned(bits(header, 17, 16) << 10 | bits(header, 27, 18));
  const word_t w0_common = field(candidate, 23, 12) | field(bits(header, 11, 0), 11, 0);
  if (f.fitted) {
    f.out[0] = int32_t(saturate(x0 * 4 + round_shift(f.delta[0], 3), 20));
    f.out[1] = int32_t(saturate(tx * 4 + round_shift(f.delta[1], 3), 20));
    f.out[2] = int32_t(saturate(c + round_shift(f.delta[2], 5), 18));
    f.out[3] = int32_t(saturate(round_shift((int64_t(y0) << 18) + mul(f.delta[3], kCotAlpha), 20), 16));
    f.out[4] = int32_t(saturate(round_shift((int64_t(ty) << 18) + mul(f.delta[4], kCotAlpha), 20), 16));
    const unsigned chi2 = f.chi2 > 255 ? 255 : f.chi2;
    f.record[0] = field(kRecTrack, 35, 34) | field(__builtin_popcount(mask), 27, 24) | w0_common;
    f.record[1] = field(uint64_t(f.out[0]), 35, 16) | field(uint64_t(f.out[3]), 15, 0);
    f.record[2] = field(uint64_t(f.out[1]), 35, 16) | field(uint64_t(f.out[4]), 15, 0);
    f.record[3] = field(uint64_t(f.out[2]), 35, 18) | field(chi2, 7, 0);
  } else {
    const unsigned chi2 = f.flags == kFlagChi2 ? (f.chi2 > 4095 ? 4095 : f.chi2) : 0;
    f.record[0] = field(kRecFlagged, 35, 34) | field(f.flags, 33, 28) | field(f.hit_count, 27, 24) | w0_common;
    f.record[1] = field(f.layers_kept, 35, 24) | field(f.layers_dropped, 23, 12) | field(chi2, 11, 0);
  }
  f.products = mul.count;
  return f;
}

}  // namespace trkfit

namespace trkfit {

namespace {

struct Tally {
  unsigned residuals = 0, student = 0, downdates = 0, swaps = 0, total = 0;
};

// Most products from this pass to the last, with x and s layers kept, of which ax and as still have an
// unswapped second hit
Tally worst_steps(int pass, unsigned x, unsigned s, unsigned ax, unsigned as) {
  Tally here;
  here.residuals = 2 * x + 3 * s + 1;
  here.student = x + s;
  if (pass == kMaxRefits) {
    here.total = here.residuals + here.student + x + s;
    return here;
  }
  Tally best;
  auto consider = [&](Tally next, unsigned downdates, unsigned swaps) {
    next.residuals += here.residuals;
    next.student += here.student;
    next.downdates += downdates;
    next.swaps += swaps;
    next.total += here.residuals + here.student + downdates + swaps;
    if (next.total > best.total) best = next;
  };
  const unsigned kept = x + s;
  if (kept > kFitMinHits) {
    if (x > ax) consider(worst_steps(pass + 1, x - 1, s, ax, as), 4, 0);
    if (s > as) consider(worst_steps(pass + 1, x, s - 1, ax, as), 4, 0);
    if (ax > 0) consider(worst_steps(pass + 1, x - 1, s, ax - 1, as), 4, 1);
    if (as > 0) consider(worst_steps(pass + 1, x, s - 1, ax, as - 1), 4, 1);
  }
  if (ax > 0) consider(worst_steps(pass + 1, x, s, ax - 1, as), 0, 9);
  if (as > 0) consider(worst_steps(pass + 1, x, s, ax, as - 1), 0, 9);
  return best;
}

}  // namespace

// Every split of twelve hit words into x layers, stereo layers and second hits, three refits of any kind
ProductBudget worst_case_products() {
  constexpr unsigned per_solve = 10 + 10 + 10 + 2 * kParams + 10 + kParams + 10;
  ProductBudget worst{};
  for (unsigned x = 0; x <= 6; ++x)
    for (unsigned s = 0; s <= 6; ++s)
      for (unsigned ax = 0; ax <= x; ++ax)
        for (unsigned as = 0; as <= s; ++as) {
          if (x + s < kFitMinHits || x + s + ax + as > unsigned(kMaxHits)) continue;
          ProductBudget b{};
          b.prediction = 2 + 3 * (x + s) + s + (s + as);
          b.accumulate = 4 * (x + s);
          b.solves = (kMaxRefits + 1) * per_solve;
          const Tally t = worst_steps(0, x, s, ax, as);
          b.residuals = t.residuals;
          b.student = t.student;
          b.downdates = t.downdates;
          b.swaps = t.swaps;
          b.chi2_sum = t.total - t.residuals - t.student - t.downdates - t.swaps;
          b.output = 2;
          b.total = b.prediction + b.accumulate + b.solves + t.total + b.output;
          if (b.total > worst.total) worst = b;
        }
  return worst;
}

}  // namespace trkfit
