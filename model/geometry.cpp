// Tracker geometry and the field-table generator
#include "geometry.hpp"

#include <algorithm>
#include <cmath>

namespace trkfit {

namespace {

constexpr double kPi = 3.14159265358979323846;

int64_t round_half_up(double v) { return int64_t(std::floor(v + 0.5)); }

}  // namespace

double layer_z(int layer) { return kStationZMm[layer / 4] + kLayerOffsetMm[layer % 4]; }

double layer_dz(int layer) { return (layer_z(layer) - kZRefMm) / kDzScaleMm; }

const std::array<LayerConst, kLayers>& layer_constants() {
  static const std::array<LayerConst, kLayers> table = [] {
    std::array<LayerConst, kLayers> t{};
    for (int l = 0; l < kLayers; ++l) {
      const double dz = layer_dz(l);
      t[l].dz = int32_t(round_half_up(dz * (1 << 17)));
      t[l].dz2 = int32_t(round_half_up(dz * dz * (1 << 16)));
      t[l].dz3 = int32_t(round_half_up(dz * dz * dz * (1 << 17)));
      t[l].stereo = layer_stereo(l);
    }
    return t;
  }();
  return table;
}

std::array<double, kLayers> leverage_exact(unsigned mask, double k) {
  double rows[kLayers][5];
  double a[5][5] = {};
  for (int l = 0; l < kLayers; ++l) {
    const double dz = layer_dz(l), s = layer_stereo(l);
    const double row[5] = {1.0, dz, dz * dz * (1.0 + k * dz), s, s * dz};
    for (int i = 0; i < 5; ++i) rows[l][i] = row[i];
    if (!(mask >> l & 1)) continue;
    for (int i = 0; i < 5; ++i)
      for (int j = 0; j < 5; ++j) a[i][j] += row[i] * row[j];
  }

  // Gauss-Jordan inverse with partial pivoting
  double inv[5][5] = {};
  for (int i = 0; i < 5; ++i) inv[i][i] = 1.0;
  for (int col = 0; col < 5; ++col) {
    int pivot = col;
    for (int i = col + 1; i < 5; ++i)
      if (std::fabs(a[i][col]) > std::fabs(a[pivot][col])) pivot = i;
    for (int j = 0; j < 5; ++j) {
      std::swap(a[col][j], a[pivot][j]);
      std::swap(inv[col][j], inv[pivot][j]);
    }
    const double d = a[col][col];
    for (int j = 0; j < 5; ++j) {
      a[col][j] /= d;
      inv[col][j] /= d;
    }
    for (int i = 0; i < 5; ++i) {
      if (i == col) continue;
      const double f = a[i][col];
      for (int j = 0; j < 5; ++j) {
        a[i][j] -= f * a[col][j];
        inv[i][j] -= f * inv[col][j];
      }
    }
  }

  std::array<double, kLayers> h{};
  for (int l = 0; l < kLayers; ++l) {
    if (!(mask >> l & 1)) continue;
    for (int i = 0; i < 5; ++i)
      for (int j = 0; j < 5; ++j) h[l] += rows[l][i] * inv[i][j] * rows[l][j];
  }
  return h;
}

// Own station: leverage with the other stations full. Other station: the rise over the full pattern.
unsigned leverage_entry(int layer, int station, unsigned pattern) {
  static const std::array<uint8_t, kLeverageEntries> table = [] {
    std::array<uint8_t, kLeverageEntries> t{};
    const std::array<double, kLayers> full = leverage_exact(0xFFF, kLeverageK);
    for (int st = 0; st < 3; ++st)
      for (unsigned p = 0; p < 16; ++p) {
        const unsigned mask = (0xFFFu & ~(0xFu << (4 * st))) | (p << (4 * st));
        const std::array<double, kLayers> h = leverage_exact(mask, kLeverageK);
        for (int l = 0; l < kLayers; ++l) {
          const double v = l / 4 == st ? h[l] : h[l] - full[l];
          const int64_t q = round_half_up(v * 256.0);
          t[leverage_address(l, st, p)] = uint8_t(q < 0 ? 0 : (q > 255 ? 255 : q));
        }
      }
    return t;
  }();
  return table[leverage_address(layer, station, pattern)];
}

int32_t leverage_weight(unsigned index) {
  if (index > kLeverageIndexMax) index = kLeverageIndexMax;
  return int32_t(round_half_up(16384.0 / std::sqrt(1.0 - index / 256.0)));
}

// Bin centres: tx slope (bx - 31.5) / 32, |ty| slope (by + 0.5) / 32
double field_k(unsigned region) {
  const double tx = (double(region >> 5 & 63) - 31.5) / 32.0;
  const double ty = (double(region & 31) + 0.5) / 32.0;
  return -0.30 + 0.10 * tx * tx - 0.05 * ty * ty;
}

word_t field_entry(unsigned region) {
  const int64_t k = round_half_up(field_k(region) * 65536.0);
  return field(uint64_t(k), 35, 18);
}

double track_x(const Track& t, double dz) { return t.a + t.b * dz + t.c * dz * dz * (1.0 + t.k * dz); }

double track_y(const Track& t, double dz) { return t.y0 + t.ty * dz; }

double track_measure(const Track& t, int layer) {
  const double dz = layer_dz(layer);
  const int s = layer_stereo(layer);
  if (s == 0) return track_x(t, dz);
  const double alpha = s * kStereoDeg * kPi / 180.0;
  return track_x(t, dz) * std::cos(alpha) + track_y(t, dz) * std::sin(alpha);
}

}  // namespace trkfit
