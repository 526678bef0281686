// Upgraded fit: the shipping arithmetic plus the vertex segment row and q/p, in fixed point and in double
#include "upgrade.hpp"

#include <algorithm>
#include <cmath>
#include <stdexcept>

namespace trkfit {

namespace {

constexpr double kPi = 3.14159265358979323846;
const double kAlpha = kStereoDeg * kPi / 180.0;
const double kTan = std::tan(kAlpha);
const double kSigmaUnits = kHitSigmaMm / kUnitMm;

int64_t round_half_up(double v) { return int64_t(std::floor(v + 0.5)); }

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

int64_t checked(int64_t value, int width) {
  if (!fits(value, width)) throw std::logic_error("value wider than its stated format");
  return value;
}

int64_t magnitude(int64_t value) { return value < 0 ? -value : value; }

struct Multiplier {
  unsigned count = 0;
  int64_t operator()(int64_t a, int64_t b) {
    if (!fits(a, 18) || !fits(b, 18)) throw std::logic_error("multiplier operand wider than 18 bits");
    ++count;
    return a * b;
  }
};

constexpr int kEntries = 15;
int entry(int i, int j) { return i >= j ? i * (i + 1) / 2 + j : j * (j + 1) / 2 + i; }

struct Accumulators {
  std::array<int64_t, kEntries> a{};
  std::array<int64_t, kParams> g{};
};

struct LayerState {
  int32_t h2 = 0;
  int64_t predict = 0;
  int32_t residual = 0;
};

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

// The segment row has the residual zero, because its ty is the expansion point, so it adds to A44 only
void add_segment(Accumulators& acc, int sign) {
  acc.a[entry(4, 4)] = checked(acc.a[entry(4, 4)] + sign * (int64_t(kSegmentWeight) << 4), 23);
}

// The shipping reciprocal unit, which takes two products
Reciprocal reciprocal_counted(int64_t pivot, Multiplier& mul) {
  mul.count += 2;
  return reciprocal(pivot);
}

// Also returns the last correction with two more fraction bits, from the same product as its diagonal step
bool solve(const Accumulators& acc, int64_t pivot_floor, std::array<int32_t, kParams>& delta, int64_t& last_fine,
           Multiplier& mul) {
  int64_t u[kParams][kParams] = {};
  int64_t l[kParams][kParams] = {};
  Reciprocal inv[kParams];

  // factor
  for (int j = 0; j < kParams; ++j) {
    int64_t d = acc.a[entry(j, j)];
    for (int k = 0; k < j; ++k) d -= round_shift(mul(l[j][k], u[j][k]), 9);
    checked(d, 29);
    if (d <= 0 || d < pivot_floor) return false;
    inv[j] = reciprocal_counted(d, mul);
    for (int i = j + 1; i < kParams; ++i) {
      int64_t sum = acc.a[entry(i, j)];
      for (int k = 0; k < j; ++k) sum -= round_shift(mul(l[i][k], u[j][k]), 9);
      u[i][j] = saturate(round_shift(checked(sum, 29), 4), 18);
      l[i][j] = saturate(round_shift(mul(u[i][j], inv[j].x), inv[j].e), 18);
    }
  }

  // forward substitution
  int64_t y[kParams];
  for (int i = 0; i < kParams; ++i) {
    int64_t sum = acc.g[i];
    for (int k = 0; k < i; ++k) sum -= round_shift(mul(l[i][k], y[k]), 11);
    y[i] = saturate(round_shift(checked(sum, 27), 2), 18);
  }

  // diagonal
  int64_t z[kParams];
  for (int i = 0; i < kParams; ++i) z[i] = saturate(round_shift(mul(y[i], inv[i].x), inv[i].e - 1), 18);
  last_fine = saturate(round_shift(y[kParams - 1] * inv[kParams - 1].x, inv[kParams - 1].e - 3), 18);

  // back substitution
  int64_t x[kParams];
  for (int i = kParams - 1; i >= 0; --i) {
    int64_t sum = z[i];
    for (int k = i + 1; k < kParams; ++k) sum -= round_shift(mul(l[k][i], x[k]), 13);
    x[i] = saturate(checked(sum, 25), 18);
  }
  for (int i = 0; i < kParams; ++i) delta[i] = int32_t(x[i]);
  return true;
}

int64_t fit_residual(const LayerConst& lc, const LayerState& ls, const std::array<int32_t, kParams>& delta,
                     Multiplier& mul) {
  int64_t shift = delta[0] + round_shift(mul(lc.dz, delta[1]), 17) + round_shift(mul(ls.h2, delta[2]), 16);
  if (lc.stereo != 0) shift += lc.stereo * (delta[3] + round_shift(mul(lc.dz, delta[4]), 17));
  return saturate(checked(ls.residual - shift, 21), 18);
}

// Inverse of a symmetric positive definite 5 x 5 matrix by Gauss-Jordan with partial pivoting
void invert(double a[kParams][kParams], double inv[kParams][kParams]) {
  for (int i = 0; i < kParams; ++i)
    for (int j = 0; j < kParams; ++j) inv[i][j] = i == j ? 1.0 : 0.0;
  for (int col = 0; col < kParams; ++col) {
    int pivot = col;
    for (int i = col + 1; i < kParams; ++i)
      if (std::fabs(a[i][col]) > std::fabs(a[pivot][col])) pivot = i;
    for (int j = 0; j < kParams; ++j) {
      std::swap(a[col][j], a[pivot][j]);
      std::swap(inv[col][j], inv[pivot][j]);
    }
    const double d = a[col][col];
    for (int j = 0; j < kParams; ++j) {
      a[col][j] /= d;
      inv[col][j] /= d;
    }
    for (int i = 0; i < kParams; ++i) {
      if (i == col) continue;
      const double f = a[i][col];
      for (int j = 0; j < kParams; ++j) {
        a[i][j] -= f * a[col][j];
        inv[i][j] -= f * inv[col][j];
      }
    }
  }
}

unsigned clamp_entry(double v) {
  const int64_t q = round_half_up(v * 256.0);
  return unsigned(q < 0 ? 0 : (q > 255 ? 255 : q));
}

unsigned station_mask(int station, unsigned pattern) {
  return (0xFFFu & ~(0xFu << (4 * station))) | ((pattern & 15) << (4 * station));
}

}  // namespace

// Region bin centres as in field_k
double qop_coefficient(unsigned region) {
  const double tx = (double(region >> 5 & 63) - 31.5) / 32.0;
  const double ty = (double(region & 31) + 0.5) / 32.0;
  return (1.0 - 0.2 * tx * tx + 0.1 * ty * ty) / 5120.0;
}

word_t upgrade_field_entry(unsigned region) {
  const int64_t q = round_half_up(qop_coefficient(region) * 536870912.0);
  return field_entry(region) | field(uint64_t(q), 17, 0);
}

std::array<double, kLayers + 1> leverage_exact_segment(unsigned mask, double k) {
  double rows[kLayers][kParams];
  double a[kParams][kParams] = {};
  for (int l = 0; l < kLayers; ++l) {
    const double dz = layer_dz(l), s = layer_stereo(l);
    const double row[kParams] = {1.0, dz, dz * dz * (1.0 + k * dz), s, s * dz};
    for (int i = 0; i < kParams; ++i) rows[l][i] = row[i];
    if (!(mask >> l & 1)) continue;
    for (int i = 0; i < kParams; ++i)
      for (int j = 0; j < kParams; ++j) a[i][j] += row[i] * row[j];
  }
  a[4][4] += segment_weight();

  double inv[kParams][kParams];
  invert(a, inv);

  std::array<double, kLayers + 1> h{};
  for (int l = 0; l < kLayers; ++l) {
    if (!(mask >> l & 1)) continue;
    for (int i = 0; i < kParams; ++i)
      for (int j = 0; j < kParams; ++j) h[l] += rows[l][i] * inv[i][j] * rows[l][j];
  }
  h[kLayers] = segment_weight() * inv[4][4];
  return h;
}

// Built like the shipping table, with the segment row in every fit
unsigned segment_fit_leverage_entry(int layer, int station, unsigned pattern) {
  static const std::array<uint8_t, kLeverageEntries> table = [] {
    std::array<uint8_t, kLeverageEntries> t{};
    const std::array<double, kLayers + 1> full = leverage_exact_segment(0xFFF, kLeverageK);
    for (int st = 0; st < 3; ++st)
      for (unsigned p = 0; p < 16; ++p) {
        const std::array<double, kLayers + 1> h = leverage_exact_segment(station_mask(st, p), kLeverageK);
        for (int l = 0; l < kLayers; ++l)
          t[leverage_address(l, st, p)] = uint8_t(clamp_entry(l / 4 == st ? h[l] : h[l] - full[l]));
      }
    return t;
  }();
  return table[leverage_address(layer, station, pattern)];
}

// The segment's own leverage: station 0 carries the whole value, stations 1 and 2 the rise over full
unsigned segment_leverage_entry(int station, unsigned pattern) {
  static const std::array<uint8_t, 48> table = [] {
    std::array<uint8_t, 48> t{};
    const double full = leverage_exact_segment(0xFFF, kLeverageK)[kLayers];
    for (int st = 0; st < 3; ++st)
      for (unsigned p = 0; p < 16; ++p) {
        const double h = leverage_exact_segment(station_mask(st, p), kLeverageK)[kLayers];
        t[st * 16 + p] = uint8_t(clamp_entry(st == 0 ? h : h - full));
      }
    return t;
  }();
  return table[station * 16 + (pattern & 15)];
}

// The x layers keep the shipping entries with the segment in the fit, which halves the second table
unsigned upgrade_leverage_index(unsigned mask, int layer, bool segment) {
  unsigned sum = 0;
  for (int station = 0; station < 3; ++station) {
    const unsigned pattern = mask >> (4 * station) & 15;
    if (layer == kLayers) sum += segment_leverage_entry(station, pattern);
    else if (segment && layer_stereo(layer) != 0) sum += segment_fit_leverage_entry(layer, station, pattern);
    else sum += leverage_entry(layer, station, pattern);
  }
  return sum > kLeverageIndexMax ? kLeverageIndexMax : sum;
}

UpgradeFit fit_upgrade(const CandidateWords& words, word_t table_entry, unsigned chi2_cut, unsigned pivot_floor) {
  UpgradeFit f;
  Multiplier mul;
  const auto& layers = layer_constants();

  // unpack
  const word_t header = words[0];
  f.hit_count = unsigned(bits(header, 33, 30));
  const unsigned slots = f.hit_count > kMaxHits ? kMaxHits : f.hit_count;
  const int64_t x0 = sbits(words[1], 35, 18), tx = sbits(words[1], 17, 0);
  const int64_t y0 = sbits(words[2], 35, 18);
  const int64_t c = sbits(words[3], 35, 18);
  f.segment = segment_valid(words[3]);
  const int64_t ty = f.segment ? segment_ty(words[3]) : sbits(words[2], 17, 0);
  f.seed = {int32_t(x0), int32_t(tx), int32_t(c), int32_t(y0), int32_t(ty)};
  const int64_t k = entry_k(table_entry);
  const int64_t coefficient = entry_qop(table_entry);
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

  // residuals and hit choice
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
  bool segment_in = f.segment;

  // fit and outlier loop
  bool have_fit = false;
  if (unsigned(__builtin_popcount(mask)) < kFitMinHits) {
    f.flags = kFlagFewHits;
  } else {
    Accumulators acc;
    for (int l = 0; l < kLayers; ++l)
      if (mask >> l & 1) add(acc, contribution(layers[l], state[l], mul), 1);
    if (segment_in) add_segment(acc, 1);

    for (int pass = 0;; ++pass) {
      int64_t tys_fine = 0;  // LSB 2^-7 U
      if (!solve(acc, pivot_floor, f.delta, tys_fine, mul)) {
        f.flags = kFlagPivot;
        break;
      }
      f.refits = pass;

      // studentized residuals of the hits, then of the segment, which loses a tie
      int worst_layer = -1;
      int64_t worst = -1;
      std::array<int64_t, kLayers + 1> student{}, weight{};
      std::array<int64_t, kLayers> rho{};
      for (int l = 0; l < kLayers; ++l) {
        if (!(mask >> l & 1)) continue;
        rho[l] = fit_residual(layers[l], state[l], f.delta, mul);
        weight[l] = leverage_weight(upgrade_leverage_index(mask, l, segment_in));
        student[l] = saturate(round_shift(mul(rho[l], weight[l]), 14), 18);
        if (magnitude(student[l]) > worst) {
          worst = magnitude(student[l]);
          worst_layer = l;
        }
      }
      if (segment_in) {
        const int64_t scaled = saturate(round_shift(mul(saturate(-tys_fine, 18), kSegmentRoot), 16), 18);
        weight[kLayers] = leverage_weight(upgrade_leverage_index(mask, kLayers, true));
        student[kLayers] = saturate(round_shift(mul(scaled, weight[kLayers]), 14), 18);
        if (magnitude(student[kLayers]) > worst) {
          worst = magnitude(student[kLayers]);
          worst_layer = kLayers;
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

      if (worst_layer == kLayers) {
        add_segment(acc, -1);
        segment_in = false;
        f.segment_dropped = true;
        continue;
      }

      // swap, as in the shipping fit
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
  f.segment_kept = segment_in && have_fit;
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
    f.out[4] = int32_t(saturate(round_shift((int64_t(ty) << 18) + mul(f.delta[4], kCotAlpha), 19), 16));
    f.c_fine = int32_t(saturate(c * 8 + round_shift(f.delta[2], 2), 18));
    f.qop_product = mul(f.c_fine, coefficient);
    f.qop = int32_t(saturate(round_shift(f.qop_product, 22), kQopFieldBits));
    const unsigned chi2 = f.chi2 > 255 ? 255 : f.chi2;
    f.record[0] = field(kRecTrack, 35, 34) | field(__builtin_popcount(mask), 27, 24) | w0_common;
    f.record[1] = field(uint64_t(f.out[0]), 35, 16) | field(uint64_t(f.out[3]), 15, 0);
    f.record[2] = field(uint64_t(f.out[1]), 35, 16) | field(uint64_t(f.out[4]), 15, 0);
    f.record[3] = field(uint64_t(f.out[2]), 35, 18) | field(uint64_t(f.qop), 17, 8) | field(chi2, 7, 0);
  } else {
    const unsigned chi2 = f.flags == kFlagChi2 ? (f.chi2 > 4095 ? 4095 : f.chi2) : 0;
    f.record[0] = field(kRecFlagged, 35, 34) | field(f.flags, 33, 28) | field(f.hit_count, 27, 24) | w0_common;
    f.record[1] = field(f.layers_kept, 35, 24) | field(f.layers_dropped, 23, 12) | field(chi2, 11, 0);
  }
  f.products = mul.count;
  return f;
}

namespace {

using Vector = std::array<double, kParams>;
using Matrix = std::array<Vector, kParams>;

Vector design_row(int layer, double k) {
  const double dz = layer_dz(layer);
  const double s = layer_stereo(layer);
  return {1.0, dz, dz * dz * (1.0 + k * dz), s, s * dz};
}

bool factor(const Matrix& a, double floor, Matrix& l, Vector& d) {
  l = {};
  for (int j = 0; j < kParams; ++j) {
    double dj = a[j][j];
    for (int k = 0; k < j; ++k) dj -= l[j][k] * l[j][k] * d[k];
    if (dj <= 0 || dj < floor) return false;
    d[j] = dj;
    l[j][j] = 1.0;
    for (int i = j + 1; i < kParams; ++i) {
      double sum = a[i][j];
      for (int k = 0; k < j; ++k) sum -= l[i][k] * l[j][k] * d[k];
      l[i][j] = sum / dj;
    }
  }
  return true;
}

Vector substitute(const Matrix& l, const Vector& d, const Vector& g) {
  Vector y{}, x{};
  for (int i = 0; i < kParams; ++i) {
    y[i] = g[i];
    for (int k = 0; k < i; ++k) y[i] -= l[i][k] * y[k];
  }
  for (int i = kParams - 1; i >= 0; --i) {
    x[i] = y[i] / d[i];
    for (int k = i + 1; k < kParams; ++k) x[i] -= l[k][i] * x[k];
  }
  return x;
}

}  // namespace

UpgradeDouble fit_upgrade_double(const CandidateWords& words, word_t table_entry, unsigned chi2_cut,
                                 unsigned pivot_floor) {
  UpgradeDouble f;
  f.slot.fill(-1);
  const unsigned count = unsigned(bits(words[0], 33, 30));
  const unsigned slots = count > kMaxHits ? kMaxHits : count;
  const double x0 = double(sbits(words[1], 35, 18)), tx = double(sbits(words[1], 17, 0));
  const double y0 = double(sbits(words[2], 35, 18));
  const double c = double(sbits(words[3], 35, 18));
  f.segment = segment_valid(words[3]);
  const double ty = f.segment ? double(segment_ty(words[3])) : double(sbits(words[2], 17, 0));
  const double k = entry_k(table_entry) / 65536.0;
  const double coefficient = entry_qop(table_entry) / 536870912.0;
  const double weight_segment = segment_weight();

  // residuals against the seed, smallest |r| on each layer
  std::array<double, kLayers> r{};
  std::array<double, kMaxHits> slot_residual{};
  std::array<int, kMaxHits> slot_layer{};
  for (unsigned i = 0; i < slots; ++i) {
    const word_t w = words[4 + i];
    const int layer = int(bits(w, 35, 32));
    slot_layer[i] = layer;
    if (layer >= kLayers) continue;
    const Vector h = design_row(layer, k);
    const double m = double(sbits(w, 17, 0));
    const double mx = h[3] != 0 ? m / std::cos(kAlpha) : m;
    const double predict = x0 + tx * h[1] + c * h[2] + h[3] * kTan * (y0 + ty * h[1]);
    const double ri = mx - predict;
    slot_residual[i] = ri;
    if (f.slot[layer] < 0 || std::fabs(ri) < std::fabs(r[layer])) {
      f.slot[layer] = int(i);
      r[layer] = ri;
    }
  }
  unsigned mask = 0;
  for (int l = 0; l < kLayers; ++l)
    if (f.slot[l] >= 0) mask |= 1u << l;
  bool segment_in = f.segment;

  if (unsigned(__builtin_popcount(mask)) < kFitMinHits) {
    f.flags = kFlagFewHits;
    f.layers_kept = mask;
    return f;
  }

  Vector delta{};
  Matrix lower{};
  Vector pivots{};
  bool have_fit = false;
  for (int pass = 0;; ++pass) {
    Matrix a{};
    Vector g{};
    for (int l = 0; l < kLayers; ++l) {
      if (!(mask >> l & 1)) continue;
      const Vector h = design_row(l, k);
      for (int i = 0; i < kParams; ++i) {
        g[i] += h[i] * r[l];
        for (int j = 0; j < kParams; ++j) a[i][j] += h[i] * h[j];
      }
    }
    if (segment_in) a[4][4] += weight_segment;
    if (!factor(a, pivot_floor / 65536.0, lower, pivots)) {
      f.flags = kFlagPivot;
      break;
    }
    delta = substitute(lower, pivots, g);
    f.refits = pass;

    int worst_layer = -1;
    double worst = -1, chi2 = 0;
    std::array<double, kLayers> rho{}, weight{};
    for (int l = 0; l < kLayers; ++l) {
      if (!(mask >> l & 1)) continue;
      const Vector h = design_row(l, k);
      rho[l] = r[l];
      for (int i = 0; i < kParams; ++i) rho[l] -= h[i] * delta[i];
      chi2 += rho[l] * rho[l] / (kSigmaUnits * kSigmaUnits);
      weight[l] = leverage_weight(upgrade_leverage_index(mask, l, segment_in)) / 16384.0;
      if (std::fabs(rho[l] * weight[l]) > worst) {
        worst = std::fabs(rho[l] * weight[l]);
        worst_layer = l;
      }
    }
    if (segment_in) {
      const double w = leverage_weight(upgrade_leverage_index(mask, kLayers, true)) / 16384.0;
      const double t = delta[4] * std::sqrt(weight_segment) * w;
      if (std::fabs(t) > worst) {
        worst = std::fabs(t);
        worst_layer = kLayers;
      }
    }
    const bool outlier = worst * worst / (kSigmaUnits * kSigmaUnits) > chi2_cut / 16.0;
    if (!outlier || pass == kMaxRefits) {
      f.chi2 = chi2;
      have_fit = true;
      if (outlier) f.flags = kFlagChi2;
      break;
    }

    if (worst_layer == kLayers) {
      segment_in = false;
      f.segment_dropped = true;
      continue;
    }

    const int l = worst_layer;
    if (!(f.layers_swapped >> l & 1)) {
      const double deleted = rho[l] * weight[l] * weight[l];
      int pick = -1;
      double nearest = std::fabs(deleted);
      for (unsigned i = 0; i < slots; ++i) {
        if (int(i) == f.slot[l] || slot_layer[i] != l) continue;
        const double distance = std::fabs(slot_residual[i] - r[l] + deleted);
        if (distance < nearest) {
          nearest = distance;
          pick = int(i);
        }
      }
      if (pick >= 0) {
        f.slot[l] = pick;
        r[l] = slot_residual[pick];
        f.layers_swapped |= 1u << l;
        continue;
      }
    }

    mask &= ~(1u << l);
    f.layers_dropped |= 1u << l;
    if (unsigned(__builtin_popcount(mask)) < kFitMinHits) {
      f.flags = kFlagFewHits;
      break;
    }
  }
  f.layers_kept = mask;
  f.segment_kept = segment_in && have_fit;
  for (int l = 0; l < kLayers; ++l)
    if (!(mask >> l & 1)) f.slot[l] = -1;
  f.fitted = have_fit && f.flags == 0;
  if (!have_fit) return f;

  f.param = {x0 + delta[0], tx + delta[1], c + delta[2], y0 + delta[3] / kTan, ty + delta[4] / kTan};
  for (int p = 0; p < kParams; ++p) {
    Vector unit{};
    unit[p] = 1.0;
    const double variance = substitute(lower, pivots, unit)[p];
    f.sigma[p] = kSigmaUnits * std::sqrt(variance) / (p >= 3 ? kTan : 1.0);
  }
  f.qop = coefficient * f.param[2];
  f.qop_sigma = std::fabs(coefficient) * f.sigma[2];
  return f;
}

std::array<double, kParams> fit_upgrade_plain(const CandidateWords& words, word_t table_entry,
                                              const std::array<int, kLayers>& slot, bool segment) {
  const long double k = entry_k(table_entry) / 65536.0L;
  const long double cosine = std::cos((long double)kAlpha), sine = std::sin((long double)kAlpha);
  long double a[kParams][kParams + 1] = {};
  for (int l = 0; l < kLayers; ++l) {
    if (slot[l] < 0) continue;
    const long double dz = layer_dz(l);
    const int s = layer_stereo(l);
    const long double h2 = dz * dz * (1.0L + k * dz);
    long double h[kParams] = {1.0L, dz, h2, 0.0L, 0.0L};
    long double weight = 1.0L;
    if (s != 0) {
      for (int i = 0; i < 3; ++i) h[i] *= cosine;
      h[3] = s * sine;
      h[4] = s * sine * dz;
      weight = 1.0L / (cosine * cosine);
    }
    const long double m = sbits(words[4 + slot[l]], 17, 0);
    for (int i = 0; i < kParams; ++i) {
      for (int j = 0; j < kParams; ++j) a[i][j] += weight * h[i] * h[j];
      a[i][kParams] += weight * h[i] * m;
    }
  }

  // segment row: ty measured, weighted as in the engine's tan-scaled units
  if (segment) {
    const long double tangent = sine / cosine;
    const long double weight = (long double)segment_weight() * tangent * tangent;
    a[4][4] += weight;
    a[4][kParams] += weight * segment_ty(words[3]);
  }

  for (int col = 0; col < kParams; ++col) {
    int pivot = col;
    for (int i = col + 1; i < kParams; ++i)
      if (std::fabs(a[i][col]) > std::fabs(a[pivot][col])) pivot = i;
    for (int j = 0; j <= kParams; ++j) std::swap(a[col][j], a[pivot][j]);
    for (int i = col + 1; i < kParams; ++i) {
      const long double factor = a[i][col] / a[col][col];
      for (int j = col; j <= kParams; ++j) a[i][j] -= factor * a[col][j];
    }
  }
  std::array<double, kParams> p{};
  long double x[kParams];
  for (int i = kParams - 1; i >= 0; --i) {
    long double sum = a[i][kParams];
    for (int j = i + 1; j < kParams; ++j) sum -= a[i][j] * x[j];
    x[i] = sum / a[i][i];
    p[i] = double(x[i]);
  }
  return p;
}

// The segment never adds to the shipping worst case in any step but the studentized pass, and q/p is one product
UpgradeBudget worst_case_products_upgrade() {
  UpgradeBudget b{};
  b.shipping = worst_case_products();
  b.segment = 2 * (kMaxRefits + 1);
  b.qop = 1;
  b.total = b.shipping.total + b.segment + b.qop;
  return b;
}

UpgradeGenerator::UpgradeGenerator(uint64_t seed, Mode mode)
    : events_(seed, mode), rng_(seed ^ 0x5E65E65E65E65E65ull) {}

// The segment stream is separate, so the events are those of the shipping generator with the same seed
UpgradeEvent UpgradeGenerator::next() {
  std::uniform_real_distribution<double> flat(0.0, 1.0);
  std::uniform_real_distribution<double> unit(-1.0, 1.0);
  std::normal_distribution<double> smear(0.0, kSegmentSigmaMm);

  UpgradeEvent u;
  u.event = events_.next();
  for (unsigned link = 0; link < unsigned(kLinks); ++link) {
    auto& candidates = u.event.candidates[link];
    for (size_t i = 0; i < candidates.size(); ++i) {
      const Track& t = u.event.tracks[size_t(u.event.truth[link][i].track)].track;
      const double draw = flat(rng_);
      SegmentKind kind = SegmentKind::kTrue;
      double ty = t.ty + smear(rng_);
      if (draw < kSegmentMissing) {
        kind = SegmentKind::kNone;
      } else if (draw < kSegmentMissing + kSegmentWrong) {
        kind = SegmentKind::kWrong;
        ty = kRangeTy * unit(rng_) + smear(rng_);
      }
      const int64_t units = std::llround(ty * 64.0);
      const int32_t clamped = int32_t(std::min<int64_t>(kSegmentMax, std::max<int64_t>(-kSegmentMax, units)));
      candidates[i].seed.vertex = kind == SegmentKind::kNone ? 0 : segment_field(clamped);
      u.segments[link].push_back(kind);
    }
  }
  return u;
}

Result upgrade_result(const Candidate& c, const FitSettings& s) {
  const word_t entry = upgrade_field_entry(region_index(c.seed.tx, c.seed.ty));
  const UpgradeFit f = fit_upgrade(dispatch_words(c), entry, s.chi2_cut, s.pivot_floor);
  Result r;
  r.record = f.record;
  r.ids = f.ids;
  r.layers = f.layers_kept;
  return r;
}

}  // namespace trkfit
