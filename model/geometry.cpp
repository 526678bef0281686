// Tracker geometry and the field-table generator
#include "geometry.hpp"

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
