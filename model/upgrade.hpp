// Field upgrade: the vertex segment as a constrained measurement, and the q/p output
#pragma once
#include <array>
#include <cstdint>
#include <random>
#include <vector>

#include "fit.hpp"
#include "formats.hpp"
#include "gen.hpp"
#include "geometry.hpp"
#include "ghost.hpp"

namespace trkfit {

// Seed word 2 [17:0]: [17] segment valid, [16:0] ty of the upstream segment, signed, LSB 1/64 mm at dz' = 1
constexpr int32_t kSegmentMax = 65535;
inline bool segment_valid(word_t seed2) { return bits(seed2, 17, 17) != 0; }
inline int32_t segment_ty(word_t seed2) { return int32_t(sbits(seed2, 16, 0)); }
inline int32_t segment_field(int32_t ty) { return int32_t((1 << 17) | (uint32_t(ty) & 0x1FFFF)); }

// Segment resolution, and its weight in the normal equations against an x hit of 0.1 mm
constexpr double kSegmentSigmaMm = 0.25;      // ty at dz' = 1
constexpr int32_t kSegmentWeight = 85620;      // (0.1 / (0.25 tan 5deg))^2, LSB 2^-12
constexpr int32_t kSegmentRoot = 74908;        // sqrt of kSegmentWeight as a value, LSB 2^-14
inline double segment_weight() { return kSegmentWeight / 4096.0; }

// Record LSBs per 1/64 mm. The segment brings the error of ty down to 0.24 mm, so ty is sent in 1/32 mm.
constexpr double kUpgradeRecordPerUnit[5] = {4.0, 4.0, 1.0, 0.25, 0.5};

// q/p = coefficient of the region times c; record field s10, LSB 2^-10 c/GeV
constexpr int kQopFieldBits = 10;
constexpr double kQopUnitPerGev = 1024.0;
double qop_coefficient(unsigned region);       // c/GeV per 1/64 mm of c
word_t upgrade_field_entry(unsigned region);   // [35:18] k as shipped, [17:0] q/p coefficient, LSB 2^-29
inline int32_t entry_qop(word_t entry) { return int32_t(sbits(entry, 17, 0)); }

// Leverage with the segment in the fit: hits by layer, then the segment at index kLayers
std::array<double, kLayers + 1> leverage_exact_segment(unsigned mask, double k);
unsigned segment_fit_leverage_entry(int layer, int station, unsigned pattern);
unsigned segment_leverage_entry(int station, unsigned pattern);
unsigned upgrade_leverage_index(unsigned mask, int layer, bool segment);  // layer kLayers is the segment itself

struct UpgradeFit : FixedFit {
  bool segment = false;          // valid segment on the candidate
  bool segment_kept = false;     // in the last fit
  bool segment_dropped = false;  // dropped by the outlier loop
  int32_t c_fine = 0;            // c, LSB 2^-3 U, the q/p operand
  int64_t qop_product = 0;       // LSB 2^-32 c/GeV
  int32_t qop = 0;               // record field, LSB 2^-10 c/GeV
  double qop_value() const { return double(qop_product) / 4294967296.0; }
};

UpgradeFit fit_upgrade(const CandidateWords& words, word_t table_entry, unsigned chi2_cut = kChi2CutDefault,
                       unsigned pivot_floor = kPivotFloorDefault);

struct UpgradeDouble : DoubleFit {
  bool segment = false;
  bool segment_kept = false;
  bool segment_dropped = false;
  double qop = 0;        // c/GeV
  double qop_sigma = 0;  // c/GeV
};

UpgradeDouble fit_upgrade_double(const CandidateWords& words, word_t table_entry,
                                 unsigned chi2_cut = kChi2CutDefault, unsigned pivot_floor = kPivotFloorDefault);

// Absolute least squares on the given hit slots, with the segment row when asked
std::array<double, kParams> fit_upgrade_plain(const CandidateWords& words, word_t table_entry,
                                              const std::array<int, kLayers>& slot, bool segment);

struct UpgradeBudget {
  ProductBudget shipping;
  unsigned segment;  // scaled and studentized residual of the segment, every pass
  unsigned qop;
  unsigned total;
};
UpgradeBudget worst_case_products_upgrade();

// Segment rates of the generator, fixed before any cut was tuned
constexpr double kSegmentMissing = 0.08;   // no segment matched to the candidate
constexpr double kSegmentWrong = 0.02;     // the segment of an unrelated track
enum class SegmentKind : uint8_t { kNone, kTrue, kWrong };

struct UpgradeEvent {
  Event event;
  std::array<std::vector<SegmentKind>, kLinks> segments;  // one a candidate, in sending order
};

// The shipping generator's events, each candidate given a segment from its own random stream
class UpgradeGenerator {
 public:
  UpgradeGenerator(uint64_t seed, Mode mode);
  UpgradeEvent next();

 private:
  Generator events_;
  std::mt19937_64 rng_;
};

// The upgraded engine's result message for a candidate
Result upgrade_result(const Candidate& c, const FitSettings& s = FitSettings());

}  // namespace trkfit
