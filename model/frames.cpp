// Link frames: 8b/10b, CRC-32, payload packing, source and parser
#include "frames.hpp"

#include <array>
#include <stdexcept>

namespace trkfit {

namespace {

// 5b/6b code groups abcdei for RD- and RD+, indexed by EDCBA
const char* const kSix[32][2] = {
    {"100111", "011000"}, {"011101", "100010"}, {"101101", "010010"}, {"110001", "110001"},
    {"110101", "001010"}, {"101001", "101001"}, {"011001", "011001"}, {"111000", "000111"},
    {"111001", "000110"}, {"100101", "100101"}, {"010101", "010101"}, {"110100", "110100"},
    {"001101", "001101"}, {"101100", "101100"}, {"011100", "011100"}, {"010111", "101000"},
    {"011011", "100100"}, {"100011", "100011"}, {"010011", "010011"}, {"110010", "110010"},
    {"001011", "001011"}, {"101010", "101010"}, {"011010", "011010"}, {"111010", "000101"},
    {"110011", "001100"}, {"100110", "100110"}, {"010110", "010110"}, {"110110", "001001"},
    {"001110", "001110"}, {"101110", "010001"}, {"011110", "100001"}, {"101011", "010100"},
};
const char* const kSixK28[2] = {"001111", "110000"};

// 3b/4b code groups fghj, indexed by HGF, with the alternate A7 as entry 8
const char* const kFourData[9][2] = {
    {"1011", "0100"}, {"1001", "1001"}, {"0101", "0101"}, {"1100", "0011"}, {"1101", "0010"},
    {"1010", "1010"}, {"0110", "0110"}, {"1110", "0001"}, {"0111", "1000"},
};
const char* const kFourControl[8][2] = {
    {"1011", "0100"}, {"0110", "1001"}, {"1010", "0101"}, {"1100", "0011"},
    {"1101", "0010"}, {"0101", "1010"}, {"1001", "0110"}, {"0111", "1000"},
};

// Bit a is the first character and goes to bit 0
unsigned bits_of(const char* s, int shift) {
  unsigned v = 0;
  for (int i = 0; s[i]; ++i)
    if (s[i] == '1') v |= 1u << (shift + i);
  return v;
}

int ones(unsigned v) { return __builtin_popcount(v); }

void update(int& disparity, unsigned block, int width) {
  int d = 2 * ones(block) - width;
  if (d > 0) disparity = 1;
  if (d < 0) disparity = -1;
}

struct Entry {
  bool valid = false;
  unsigned byte = 0;
  bool k = false;
  int after = 0;
};

// Decode table, one column per starting disparity
struct Table {
  std::array<std::array<Entry, 1024>, 2> column;
  Table() {
    for (int start : {-1, 1}) {
      for (unsigned v = 0; v < 256 + 256; ++v) {
        bool k = v >= 256;
        unsigned byte = v & 0xFF;
        if (k && !valid_k(byte)) continue;
        int rd = start;
        unsigned code = encode_8b10b(byte, k, rd);
        Entry& e = column[start > 0][code];
        e.valid = true;
        e.byte = byte;
        e.k = k;
        e.after = rd;
      }
    }
  }
};

const Table& table() {
  static const Table t;
  return t;
}

std::array<uint32_t, 256> crc_table() {
  std::array<uint32_t, 256> t{};
  for (uint32_t n = 0; n < 256; ++n) {
    uint32_t c = n;
    for (int i = 0; i < 8; ++i) c = (c & 1) ? 0xEDB88320u ^ (c >> 1) : c >> 1;
    t[n] = c;
  }
  return t;
}

}  // namespace

bool valid_k(unsigned byte) {
  unsigned x = byte & 0x1F, y = byte >> 5;
  if (x == 28) return true;
  return y == 7 && (x == 23 || x == 27 || x == 29 || x == 30);
}

unsigned encode_8b10b(unsigned byte, bool k, int& disparity) {
  if (byte > 0xFF) throw std::invalid_argument("8b/10b: byte out of range");
  if (k && !valid_k(byte)) throw std::invalid_argument("8b/10b: not a control character");
  unsigned x = byte & 0x1F, y = byte >> 5;
  int column = disparity > 0;

  const char* six = (k && x == 28) ? kSixK28[column] : kSix[x][column];
  unsigned code = bits_of(six, 0);
  update(disparity, code, 6);
  column = disparity > 0;

  const char* four;
  if (k) {
    four = kFourControl[y][column];
  } else if (y == 7 && ((disparity < 0 && (x == 17 || x == 18 || x == 20)) ||
                        (disparity > 0 && (x == 11 || x == 13 || x == 14)))) {
    four = kFourData[8][column];
  } else {
    four = kFourData[y][column];
  }
  unsigned low = bits_of(four, 0);
  update(disparity, low, 4);
  return code | low << 6;
}

Decoded decode_8b10b(unsigned code, int& disparity) {
  Decoded d;
  const Entry& here = table().column[disparity > 0][code & 0x3FF];
  const Entry& other = table().column[disparity <= 0][code & 0x3FF];
  if (here.valid) {
    d.byte = here.byte;
    d.k = here.k;
    disparity = here.after;
  } else if (other.valid) {
    d.byte = other.byte;
    d.k = other.k;
    d.disparity_error = true;
    disparity = other.after;
  } else {
    d.code_error = true;
  }
  return d;
}

uint32_t crc32(const uint8_t* data, size_t n, uint32_t crc) {
  static const std::array<uint32_t, 256> t = crc_table();
  crc = ~crc;
  for (size_t i = 0; i < n; ++i) crc = t[(crc ^ data[i]) & 0xFF] ^ (crc >> 8);
  return ~crc;
}

std::vector<uint32_t> pack_words(const std::vector<word_t>& words) {
  std::vector<uint32_t> out((36 * words.size() + 31) / 32, 0);
  for (size_t i = 0; i < words.size(); ++i)
    for (int j = 0; j < 36; ++j)
      if ((words[i] >> j) & 1) {
        size_t s = 36 * i + j;
        out[s / 32] |= 1u << (s % 32);
      }
  return out;
}

std::vector<word_t> unpack_words(const std::vector<uint32_t>& payload, unsigned count) {
  std::vector<word_t> words(count, 0);
  for (size_t i = 0; i < count; ++i)
    for (int j = 0; j < 36; ++j) {
      size_t s = 36 * i + j;
      if ((payload.at(s / 32) >> (s % 32)) & 1) words[i] |= word_t(1) << j;
    }
  return words;
}

uint32_t frame_crc(uint32_t header, const std::vector<uint32_t>& payload) {
  std::vector<uint8_t> bytes;
  bytes.reserve(4 + 4 * payload.size());
  auto put = [&](uint32_t v) {
    for (int lane = 0; lane < 4; ++lane) bytes.push_back(uint8_t(v >> (8 * lane)));
  };
  put(header);
  for (uint32_t v : payload) put(v);
  return crc32(bytes.data(), bytes.size());
}

std::vector<SymbolTime> frame_body(unsigned link, unsigned sequence, const std::vector<word_t>& words) {
  if (words.size() > unsigned(kFrameMaxWords)) throw std::invalid_argument("frame longer than 200 words");
  uint32_t header = frame_header(link, sequence, unsigned(words.size()));
  std::vector<uint32_t> payload = pack_words(words);
  std::vector<SymbolTime> out;
  out.push_back(control(kAlign));
  out.push_back(control(kStart));
  out.push_back(SymbolTime{header, false});
  for (uint32_t v : payload) out.push_back(SymbolTime{v, false});
  out.push_back(SymbolTime{frame_crc(header, payload), false});
  out.push_back(control(kEnd));
  return out;
}

uint64_t LaneEncoder::encode(const SymbolTime& s) {
  uint64_t out = 0;
  for (int lane = 0; lane < 4; ++lane) {
    unsigned byte = (s.data >> (8 * lane)) & 0xFF;
    out |= uint64_t(encode_8b10b(byte, s.k, disparity[lane])) << (10 * lane);
  }
  return out;
}

LaneSymbols LaneDecoder::decode(uint64_t codes) {
  LaneSymbols r;
  int controls = 0;
  for (int lane = 0; lane < 4; ++lane) {
    Decoded d = decode_8b10b(unsigned(codes >> (10 * lane)) & 0x3FF, disparity[lane]);
    r.code_error |= d.code_error;
    r.disparity_error |= d.disparity_error;
    r.symbol.data |= uint32_t(d.byte) << (8 * lane);
    controls += d.k;
  }
  r.symbol.k = controls > 0;
  r.mixed_control = controls != 0 && controls != 4;
  return r;
}

bool FrameParser::push(const LaneSymbols& in, Frame& out) {
  const SymbolTime& s = in.symbol;
  bool bad = in.code_error || in.disparity_error || in.mixed_control;
  bool is_control = s.k && !in.mixed_control;
  unsigned byte = s.data & 0xFF;
  bool control_uniform = is_control && s.data == byte * 0x01010101u;

  // Outside a frame only /A/ followed by /S/ opens one
  if (state_ == kHunt || state_ == kAligned) {
    if (bad) {
      state_ = kHunt;
    } else if (control_uniform && byte == kAlign) {
      state_ = kAligned;
    } else if (state_ == kAligned && control_uniform && byte == kStart) {
      state_ = kHeader;
    } else {
      state_ = kHunt;
    }
    return false;
  }

  // Inside a frame any error or control symbol before /T/ drops it
  if (state_ != kTail && (bad || s.k)) {
    ++format_errors;
    state_ = (control_uniform && byte == kAlign) ? kAligned : kHunt;
    return false;
  }

  switch (state_) {
    case kHeader:
      header_ = s.data;
      count_ = header_ >> 24;
      if ((header_ & 0xFC) != 0 || count_ > unsigned(kFrameMaxWords)) {
        ++format_errors;
        state_ = kHunt;
        return false;
      }
      payload_.clear();
      state_ = (count_ == 0) ? kCrc : kPayload;
      return false;
    case kPayload:
      payload_.push_back(s.data);
      if (payload_.size() == (36 * count_ + 31) / 32) state_ = kCrc;
      return false;
    case kCrc:
      crc_ = s.data;
      state_ = kTail;
      return false;
    case kTail:
      state_ = kHunt;
      if (bad || !control_uniform || byte != kEnd) {
        ++format_errors;
        if (control_uniform && byte == kAlign) state_ = kAligned;
        return false;
      }
      if (crc_ != frame_crc(header_, payload_)) {
        ++crc_errors;
        return false;
      }
      ++frames;
      out.link = header_ & 3;
      out.sequence = (header_ >> 8) & 0xFFFF;
      out.words = unpack_words(payload_, count_);
      return true;
    default:
      state_ = kHunt;
      return false;
  }
}

void LinkSource::push_group(const std::vector<word_t>& words, uint64_t release, uint64_t tag) {
  if (words.empty() || words.size() > max_words_) throw std::invalid_argument("group does not fit in a frame");
  groups_.push_back(Group{words, release, tag});
}

SymbolTime LinkSource::next(bool throttle) {
  ++time;
  ++since_start_;
  completed.clear();

  // Start a frame when it has data to carry, or when the period runs out
  if (pending_.empty()) {
    bool ready = !throttle && !groups_.empty() && groups_.front().release < time;
    if (idles_ >= unsigned(kMinIdles) && (ready || since_start_ >= unsigned(kFramePeriod))) {
      std::vector<word_t> words;
      std::vector<std::pair<size_t, uint64_t>> ends;  // word count at a group's end, tag
      while (ready && !groups_.empty() && groups_.front().release < time &&
             words.size() + groups_.front().words.size() <= max_words_) {
        words.insert(words.end(), groups_.front().words.begin(), groups_.front().words.end());
        ends.emplace_back(words.size(), groups_.front().tag);
        groups_.pop_front();
      }

      // Payload symbol times follow /A/, /S/ and the header
      std::vector<SymbolTime> body = frame_body(link_, sequence, words);
      size_t first = pending_.size();
      for (const SymbolTime& s : body) pending_.push_back(Pending{s, {}});
      for (const auto& e : ends) pending_[first + 3 + (36 * e.first - 1) / 32].done.push_back(e.second);

      if (corrupt_next && !words.empty()) {
        pending_[first + 3].symbol.data ^= 1;
        for (const auto& e : ends) lost.push_back(e.second);
        corrupt_next = false;
      }
      sequence = (sequence + 1) & 0xFFFF;
      ++frames_sent;
      since_start_ = 0;
    }
  }

  if (pending_.empty()) {
    ++idles_;
    return control(kIdle);
  }
  Pending p = pending_.front();
  pending_.pop_front();
  if (pending_.empty()) idles_ = 0;
  completed = p.done;
  return p.symbol;
}

}  // namespace trkfit
