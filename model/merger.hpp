// Event merger: open events, closing rules, trailers and lone records
#pragma once
#include <array>
#include <cstdint>
#include <deque>
#include <vector>

#include "ghost.hpp"

namespace trkfit {

constexpr unsigned kEventWindow = 512;
constexpr unsigned kTrackStore = 1024;
constexpr unsigned kEventTracks = 256;  // track positions that the share bits of one event cover

struct MergerSettings {
  unsigned share_frac = kShareFracDefault;
  uint64_t event_deadline = kEventDeadline;  // fit_clk cycles
  uint64_t skew_allowance = kSkewAllowance;
  unsigned window = kEventWindow;
  unsigned store = kTrackStore;
  unsigned event_tracks = kEventTracks;
};

// Trailer words
std::array<word_t, 2> trailer(unsigned event, unsigned links_missing, unsigned records, unsigned announced,
                              unsigned ghosts, unsigned event_flags);

// Records of a normally closed event, trailer last: kept tracks best first,
// then flagged records by candidate number. The order inside an event is not
// part of the rules, so a scoreboard compares sets.
std::vector<word_t> expected_event(unsigned event, const std::vector<Result>& results, unsigned announced,
                                   unsigned share_frac = kShareFracDefault, unsigned links_missing = 0,
                                   unsigned event_flags = 0);

// Words that leave together: one event with its trailer, or one lone record
struct OutputGroup {
  unsigned event = 0;  // 16 bits for an event, low 12 bits for a lone record
  bool alone = false;
  uint64_t time = 0;
  std::vector<word_t> words;
};

class Merger {
 public:
  explicit Merger(const MergerSettings& s = MergerSettings()) : settings_(s) {}

  // Times are absolute fit_clk cycles; commit timestamps are taken modulo 2^20
  void set_locked(unsigned link, bool locked, uint64_t now);
  void end_of_event(unsigned link, word_t word, uint64_t now);
  void result(const Result& r, uint64_t now);
  void advance(uint64_t now);  // deadline and skew closes up to now

  std::vector<OutputGroup> out;
  unsigned open_events() const { return unsigned(open_.size()); }
  unsigned store_used() const { return held_; }

  unsigned ghosts = 0;
  unsigned alone = 0;
  unsigned evicted = 0;
  unsigned store_full = 0;
  unsigned late_eoe = 0;

 private:
  struct Event {
    unsigned number = 0;
    unsigned excluded = 0;  // links not locked at open, or that lost lock since
    unsigned announced_mask = 0;
    unsigned missing = 0;  // marked missing by the skew allowance, or past the event at open
    std::array<unsigned, kLinks> announced{};
    std::array<unsigned, kLinks> returned{};
    bool has_eoe = false;
    uint64_t first_eoe = 0;
    bool has_oldest = false;
    uint64_t oldest = 0;
    unsigned flags = 0;
    unsigned tracks = 0;
    std::vector<Result> held;
  };

  Event* find(unsigned number);
  Event* open(unsigned number, uint64_t now, bool ahead);
  bool is_new(unsigned number) const;
  bool reopens(unsigned number) const;
  void mark_late(Event& e, uint64_t now);
  bool complete(const Event& e) const;
  uint64_t deadline(const Event& e) const;
  void close(std::deque<Event>::iterator it, uint64_t now);
  void send_alone(Result r, uint64_t now);
  void check(uint64_t now);

  MergerSettings settings_;
  std::deque<Event> open_;
  unsigned locked_ = (1u << kLinks) - 1;
  bool has_reference_ = false;  // an end-of-event word has opened an event since the reset
  unsigned newest_ = 0;
  unsigned floor_ = 0;  // the first event opened since the reset
  bool floor_passed_ = false;
  unsigned held_ = 0;

  // Window entries keep the last event they held, and links their newest end-of-event word
  std::vector<unsigned> entry_number_ = std::vector<unsigned>(settings_.window, 0);
  std::vector<bool> entry_used_ = std::vector<bool>(settings_.window, false);
  std::array<unsigned, kLinks> link_number_{};
  unsigned link_valid_ = 0;
};

}  // namespace trkfit
