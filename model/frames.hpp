// Link frames: 8b/10b, CRC-32, payload packing, source and parser
#pragma once
#include <cstddef>
#include <cstdint>
#include <deque>
#include <vector>

#include "formats.hpp"

namespace trkfit {

// Control characters
constexpr unsigned kIdle = 0xBC;   // K28.5
constexpr unsigned kAlign = 0x7C;  // K28.3
constexpr unsigned kStart = 0xFB;  // K27.7
constexpr unsigned kEnd = 0xFD;    // K29.7

constexpr int kFramePeriod = 240;  // symbol times, 4 us
constexpr int kMinIdles = 4;

// 8b/10b, code bit a in bit 0. Running disparity is -1 or +1.
bool valid_k(unsigned byte);
unsigned encode_8b10b(unsigned byte, bool k, int& disparity);

struct Decoded {
  unsigned byte = 0;
  bool k = false;
  bool code_error = false;       // not a code group in either column
  bool disparity_error = false;  // a code group of the other column
};
Decoded decode_8b10b(unsigned code, int& disparity);

// Same value as zlib's crc32(crc, data, n)
uint32_t crc32(const uint8_t* data, size_t n, uint32_t crc = 0);

// One symbol time on the four lanes. A control symbol time carries the
// same K character on every lane.
struct SymbolTime {
  uint32_t data = 0;
  bool k = false;
  bool operator==(const SymbolTime& o) const { return data == o.data && k == o.k; }
};
inline SymbolTime control(unsigned byte) { return SymbolTime{byte * 0x01010101u, true}; }

std::vector<uint32_t> pack_words(const std::vector<word_t>& words);
std::vector<word_t> unpack_words(const std::vector<uint32_t>& payload, unsigned count);

inline uint32_t frame_header(unsigned link, unsigned sequence, unsigned count) {
  return (link & 3u) | (sequence & 0xFFFFu) << 8 | (count & 0xFFu) << 24;
}
uint32_t frame_crc(uint32_t header, const std::vector<uint32_t>& payload);

// /A/ /S/ header payload CRC /T/, without the idles in front
std::vector<SymbolTime> frame_body(unsigned link, unsigned sequence, const std::vector<word_t>& words);

// Four lanes, each with its own running disparity; lane n at bits 10n+9..10n
class LaneEncoder {
 public:
  uint64_t encode(const SymbolTime& s);
  int disparity[4] = {-1, -1, -1, -1};
};

struct LaneSymbols {
  SymbolTime symbol;
  bool code_error = false;
  bool disparity_error = false;
  bool mixed_control = false;  // control on some lanes only
};

class LaneDecoder {
 public:
  LaneSymbols decode(uint64_t codes);
  int disparity[4] = {-1, -1, -1, -1};
};

struct Frame {
  unsigned link = 0;
  unsigned sequence = 0;
  std::vector<word_t> words;
};

// Receiver's frame checks. A frame is accepted only whole: /S/ right after
// /A/, a word count of at most 200, no control or code error inside, the
// right CRC and /T/ at the end.
class FrameParser {
 public:
  // Returns true when a frame was completed and accepted into `out`
  bool push(const LaneSymbols& s, Frame& out);
  bool push(const SymbolTime& s, Frame& out) { return push(LaneSymbols{s}, out); }

  unsigned frames = 0;
  unsigned crc_errors = 0;
  unsigned format_errors = 0;  // bad count, control inside, missing /T/, code error inside

 private:
  enum State { kHunt, kAligned, kHeader, kPayload, kCrc, kTail } state_ = kHunt;
  uint32_t header_ = 0;
  unsigned count_ = 0;
  std::vector<uint32_t> payload_;
  uint32_t crc_ = 0;
};

// A link's source: whole candidates and end-of-event words go into frames
// of at most max_words, one frame at least every 240 symbol times, and an
// empty frame while the throttle is high.
class LinkSource {
 public:
  explicit LinkSource(unsigned link = 0, unsigned max_words = kFrameMaxWords) : link_(link), max_words_(max_words) {}

  // A group is one candidate or one end-of-event word, held until `release`
  void push_group(const std::vector<word_t>& words, uint64_t release = 0, uint64_t tag = 0);
  SymbolTime next(bool throttle);
  bool idle() const { return groups_.empty() && pending_.empty(); }

  // Tags of groups whose last word went out in the last symbol time
  std::vector<uint64_t> completed;

  // Flip one payload bit of the next frame that carries data; its tags go to `lost`
  bool corrupt_next = false;
  std::vector<uint64_t> lost;

  uint64_t time = 0;  // symbol times sent
  unsigned sequence = 0;
  unsigned frames_sent = 0;
  unsigned max_words() const { return max_words_; }
  void set_max_words(unsigned n) { max_words_ = n; }

 private:
  struct Group {
    std::vector<word_t> words;
    uint64_t release;
    uint64_t tag;
  };
  struct Pending {
    SymbolTime symbol;
    std::vector<uint64_t> done;
  };
  unsigned link_;
  unsigned max_words_;
  std::deque<Group> groups_;
  std::deque<Pending> pending_;
  uint64_t idles_ = 0;
  uint64_t since_start_ = kFramePeriod;
};

}  // namespace trkfit
