// Result messages and the ghost stage
#pragma once
#include <array>
#include <cstdint>
#include <vector>

#include "formats.hpp"

namespace trkfit {

constexpr unsigned kShareFracDefault = 8;  // share_frac register, 16ths of the shorter track's hits
constexpr unsigned kMinFitHits = 6;

// One 72-bit bus beat as two 36-bit halves
struct Beat {
  word_t high = 0;  // [71:36]
  word_t low = 0;   // [35:0]
  bool operator==(const Beat& o) const { return high == o.high && low == o.low; }
};

// Result message from an engine or the timeout path
struct Result {
  std::array<word_t, 4> record{};  // w2 and w3 zero for a two-word record
  std::array<unsigned, kLayers> ids{};
  unsigned layers = 0;  // layers used, one bit a layer
  uint32_t commit = 0;  // 20-bit fit_clk timestamp

  unsigned kind() const { return unsigned(bits(record[0], 35, 34)); }
  unsigned flags() const { return unsigned(bits(record[0], 33, 28)); }
  unsigned hits() const { return unsigned(bits(record[0], 27, 24)); }
  unsigned candidate() const { return unsigned(bits(record[0], 23, 12)); }
  unsigned link() const { return candidate() >> 10; }
  unsigned index() const { return candidate() & 0x3FF; }
  unsigned event_low() const { return unsigned(bits(record[0], 11, 0)); }
  unsigned chi2() const { return unsigned(bits(record[3], 7, 0)); }  // track record only
  bool is_track() const { return kind() == kRecTrack; }
  unsigned words() const { return is_track() ? 4 : 2; }
  std::vector<word_t> record_words() const {
    return std::vector<word_t>(record.begin(), record.begin() + words());
  }
  void set_flags(unsigned f) { record[0] = (record[0] & ~field(0x3F, 33, 28)) | field(f, 33, 28); }

  std::array<Beat, 5> beats() const;
  static Result from_beats(const std::array<Beat, 5>& b);
};

// Layers on which both tracks used the same hit identifier
unsigned shared_layers(const Result& a, const Result& b);

// Share bit: shared * 16 >= share_frac * hits of the shorter track
bool shares(const Result& a, const Result& b, unsigned share_frac);

// Ranking: more hits, then lower chi2/ndf by cross-multiplication, then lower candidate number
bool better(const Result& a, const Result& b);

struct GhostOutcome {
  std::vector<Result> kept;     // tracks, best first
  std::vector<Result> removed;  // tracks that shared with a kept one
  std::vector<Result> passed;   // flagged records, by candidate number
};

GhostOutcome resolve_ghosts(const std::vector<Result>& results, unsigned share_frac = kShareFracDefault);

}  // namespace trkfit
