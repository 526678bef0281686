// Double-precision twin of the fixed-point fit, and a plain least-squares fit to check it
#include <cmath>

#include "fit.hpp"

namespace trkfit {

namespace {

constexpr double kPi = 3.14159265358979323846;
const double kAlpha = kStereoDeg * kPi / 180.0;
const double kTan = std::tan(kAlpha);
const double kSigmaUnits = kHitSigmaMm / kUnitMm;  // 6.4

using Vector = std::array<double, kParams>;
using Matrix = std::array<Vector, kParams>;

Vector row(int layer, double k) {
  const double dz = layer_dz(layer);
  const double s = layer_stereo(layer);
  const double h2 = dz * dz * (1.0 + k * dz);
  return {1.0, dz, h2, s, s * dz};
}

// LDL^T of a symmetric matrix; false when a pivot is below the floor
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

DoubleFit fit_double(const CandidateWords& words, word_t table_entry, unsigned chi2_cut, unsigned pivot_floor) {
  DoubleFit f;
  f.slot.fill(-1);
  const unsigned count = unsigned(bits(words[0], 33, 30));
  const unsigned slots = count > kMaxHits ? kMaxHits : count;
  const double x0 = double(sbits(words[1], 35, 18)), tx = double(sbits(words[1], 17, 0));
  const double y0 = double(sbits(words[2], 35, 18)), ty = double(sbits(words[2], 17, 0));
  const double c = double(sbits(words[3], 35, 18));
  const double k = entry_k(table_entry) / 65536.0;

  // residuals against the seed in x units, smallest |r| kept on each layer
  std::array<double, kLayers> r{};
  std::array<double, kMaxHits> slot_residual{};
  std::array<int, kMaxHits> slot_layer{};
  for (unsigned i = 0; i < slots; ++i) {
    const word_t w = words[4 + i];
    const int layer = int(bits(w, 35, 32));
    slot_layer[i] = layer;
    if (layer >= kLayers) continue;
    const Vector h = row(layer, k);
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
      const Vector h = row(l, k);
      for (int i = 0; i < kParams; ++i) {
        g[i] += h[i] * r[l];
        for (int j = 0; j < kParams; ++j) a[i][j] += h[i] * h[j];
      }
    }
    if (!factor(a, pivot_floor / 65536.0, lower, pivots)) {
      f.flags = kFlagPivot;
      break;
    }
    delta = substitute(lower, pivots, g);
    f.refits = pass;

    // studentized residuals with the engine's leverage table and weights
    int worst_layer = -1;
    double worst = -1, chi2 = 0;
    std::array<double, kLayers> rho{}, weight{};
    for (int l = 0; l < kLayers; ++l) {
      if (!(mask >> l & 1)) continue;
      const Vector h = row(l, k);
      rho[l] = r[l];
      for (int i = 0; i < kParams; ++i) rho[l] -= h[i] * delta[i];
      chi2 += rho[l] * rho[l] / (kSigmaUnits * kSigmaUnits);
      unsigned index = 0;
      for (int station = 0; station < 3; ++station) index += leverage_entry(l, station, mask >> (4 * station) & 15);
      weight[l] = leverage_weight(index) / 16384.0;
      if (std::fabs(rho[l] * weight[l]) > worst) {
        worst = std::fabs(rho[l] * weight[l]);
        worst_layer = l;
      }
    }
    const bool outlier = worst * worst / (kSigmaUnits * kSigmaUnits) > chi2_cut / 16.0;
    if (!outlier || pass == kMaxRefits) {
      f.chi2 = chi2;
      have_fit = true;
      if (outlier) f.flags = kFlagChi2;
      break;
    }

    // swap, as in the engine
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
  for (int l = 0; l < kLayers; ++l)
    if (!(mask >> l & 1)) f.slot[l] = -1;
  f.fitted = have_fit && f.flags == 0;
  if (!have_fit) return f;

  f.param = {x0 + delta[0], tx + delta[1], c + delta[2], y0 + delta[3] / kTan, ty + delta[4] / kTan};

  // covariance diagonal from the last factorization
  for (int p = 0; p < kParams; ++p) {
    Vector unit{};
    unit[p] = 1.0;
    const double variance = substitute(lower, pivots, unit)[p];
    f.sigma[p] = kSigmaUnits * std::sqrt(variance) / (p >= 3 ? kTan : 1.0);
  }
  return f;
}

std::array<double, kParams> fit_plain(const CandidateWords& words, word_t table_entry,
                                      const std::array<int, kLayers>& slot) {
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

  // Gaussian elimination with partial pivoting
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

}  // namespace trkfit
