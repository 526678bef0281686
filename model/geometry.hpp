// Tracker geometry, field table and the fit's per-layer constants
#pragma once
#include <array>
#include <cstdint>

#include "formats.hpp"

namespace trkfit {

constexpr double kUnitMm = 1.0 / 64;          // coordinate and seed LSB
constexpr double kZRefMm = 8500.0;
constexpr double kDzScaleMm = 1024.0;          // dz' = (z - z_ref) / 1024 mm
constexpr double kStereoDeg = 5.0;
constexpr double kHitSigmaMm = 0.1;            // every layer
constexpr std::array<double, 3> kStationZMm = {7800.0, 8500.0, 9200.0};
constexpr std::array<double, 4> kLayerOffsetMm = {-105.0, -35.0, 35.0, 105.0};

// 0 for an x layer, +1 for u (+5 degrees), -1 for v (-5 degrees)
constexpr int layer_stereo(int layer) {
  const int position = layer % 4;
  return position == 1 ? 1 : (position == 2 ? -1 : 0);
}
double layer_z(int layer);
double layer_dz(int layer);  // dz' of the layer, unitless

// Per-layer constants of the fixed-point fit
struct LayerConst {
  int32_t dz;    // dz', LSB 2^-17
  int32_t dz2;   // dz'^2, LSB 2^-16
  int32_t dz3;   // dz'^3, LSB 2^-17
  int stereo;    // 0, +1, -1
};
const std::array<LayerConst, kLayers>& layer_constants();

// Stereo constants, each rounded half up from the exact value
constexpr int32_t kSecMinusOne = 128172;  // (1/cos 5deg - 1) * 2^25
constexpr int32_t kTanAlpha = 91739;      // tan 5deg * 2^20
constexpr int32_t kCotAlpha = 93635;      // 1/tan 5deg * 2^13

// Leverage table of the outlier test: one u8 entry (LSB 2^-8) per layer, station and station pattern
constexpr double kLeverageK = -0.28;           // k of the table, near the centre of the field table's range
constexpr int kLeverageEntries = kLayers * 3 * 16;
constexpr unsigned kLeverageIndexMax = 248;    // 31/32, keeps the weight inside 18 bits

// Hat-matrix diagonal of the fit on the layers of mask, zero outside it
std::array<double, kLayers> leverage_exact(unsigned mask, double k);
unsigned leverage_entry(int layer, int station, unsigned pattern);
inline unsigned leverage_address(int layer, int station, unsigned pattern) {
  return unsigned((layer * 3 + station) * 16) + (pattern & 15);
}
int32_t leverage_weight(unsigned index);        // 2^14 / sqrt(1 - index/256), index 0 to 248

// Field table: k as a smooth function of the region's slope bins
double field_k(unsigned region);
word_t field_entry(unsigned region);          // [35:18] k LSB 2^-16, [17:0] q/p coefficient, zero
inline int32_t entry_k(word_t entry) { return int32_t(sbits(entry, 35, 18)); }

// True track in mm; b, c and ty are displacements at dz' = 1
struct Track {
  double a = 0, b = 0, c = 0, y0 = 0, ty = 0;
  double k = 0;
};
double track_x(const Track& t, double dz);
double track_y(const Track& t, double dz);
double track_measure(const Track& t, int layer);  // x on x layers, x cos(alpha) +- y sin(alpha) on stereo layers

}  // namespace trkfit
