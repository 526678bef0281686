// Event generator and the reference results of its candidates
#pragma once
#include <array>
#include <cstdint>
#include <random>
#include <vector>

#include "fit.hpp"
#include "formats.hpp"
#include "geometry.hpp"
#include "ghost.hpp"

namespace trkfit {

// Generator rates. These were fixed before any cut was tuned and are not changed afterwards.
constexpr double kSmearMm = 0.1;             // hit resolution, every layer
constexpr double kInefficiency = 0.02;       // a layer's hit missing from a track
constexpr double kNoiseRate = 0.03;          // a layer's hit replaced by a noise hit
constexpr double kNoiseWindowMm = 10.0;      // noise hit within this distance of the true hit
constexpr double kAmbiguityRate = 0.10;      // an extra hit in a stereo layer's window
constexpr double kAmbiguityWindowMm = 3.0;   // extra hit within this distance of the true hit
constexpr double kCloneRate = 0.08;          // short clones per true track
constexpr double kHalfGhostRate = 0.04;      // half-and-half ghosts per true track
constexpr unsigned kCloneMinHits = 6;
constexpr unsigned kCloneMaxHits = 9;

// Seed smearing, sigma in mm of displacement at dz' = 1
constexpr double kSeedSigmaX0 = 0.25;
constexpr double kSeedSigmaTx = 0.25;
constexpr double kSeedSigmaC = 0.5;
constexpr double kSeedSigmaY0 = 3.0;
constexpr double kSeedSigmaTy = 3.0;

// True track ranges, half widths in mm (b, c and ty as displacements at dz' = 1)
constexpr double kRangeA = 1500.0;
constexpr double kRangeB = 300.0;
constexpr double kRangeC = 40.0;
constexpr double kRangeY0 = 1500.0;
constexpr double kRangeTy = 300.0;

// Largest candidate count of one link in one event (10-bit index and count)
constexpr unsigned kMaxLinkCandidates = 1023;

enum class Mode { kClean = 0, kMixed = 1, kShortFrames = 2, kLarge = 3 };

struct Rates {
  double inefficiency, noise, ambiguity, clone, half;
  unsigned min_tracks, max_tracks;  // true tracks per event, log-uniform
  double empty_events;              // fraction of events with no track
};
Rates rates_for(Mode mode);

enum class HitKind : uint8_t { kGood, kNoise, kAmbiguity };
enum class Origin : uint8_t { kPrimary, kClone, kHalf };

struct CandidateTruth {
  Origin origin = Origin::kPrimary;
  int track = -1;   // parent, or the first half's track
  int track2 = -1;  // second half's track
  std::vector<HitKind> kinds;  // one per hit word
  std::vector<int> owners;     // true track of each hit, -1 for noise
};

struct TrueHit {
  bool present = false;
  int32_t pos = 0;
  unsigned id = 0;
};

struct TrueTrack {
  Track track;  // mm
  std::array<TrueHit, kLayers> hits;
};

struct Event {
  unsigned number = 0;  // 16 bits
  std::vector<TrueTrack> tracks;
  std::array<std::vector<Candidate>, kLinks> candidates;  // in sending order, index = position
  std::array<std::vector<CandidateTruth>, kLinks> truth;
  unsigned candidate_count() const;
  std::vector<word_t> link_words(unsigned link) const;  // candidates then the end-of-event word
};

class Generator {
 public:
  Generator(uint64_t seed, Mode mode, unsigned first_event = 0);
  Event next();
  const Rates& rates() const { return rates_; }

 private:
  TrueTrack make_track();
  Seed make_seed(const Track& t);
  Candidate primary(const TrueTrack& t, CandidateTruth& truth, int number);
  int32_t measure(double mm);
  unsigned channel(int32_t pos) const;
  unsigned link_of(const Track& t) const;

  Mode mode_;
  Rates rates_;
  std::mt19937_64 rng_;
  unsigned event_ = 0;
};

// Hit identifier of a measured coordinate: the 0.25 mm fibre channel
inline unsigned hit_channel(int32_t pos) { return unsigned((pos + 131072) >> 4) & 0x3FFF; }

// Candidate words as on the dispatch bus, link field set
CandidateWords dispatch_words(const Candidate& c);

struct FitSettings {
  unsigned chi2_cut = kChi2CutDefault;
  unsigned pivot_floor = kPivotFloorDefault;
  unsigned share_frac = kShareFracDefault;
};

// The engine's result message for a candidate, from the bit-exact fit
Result fit_result(const Candidate& c, const FitSettings& s = FitSettings());

}  // namespace trkfit
