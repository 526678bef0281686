// Unit tests: 8b/10b, CRC-32, packing, frames, link source
#include <cstring>
#include <random>

#include "check.hpp"
#include "frames.hpp"

using namespace trkfit;

namespace {

// "abcdei fghj" as in the standard's tables, bit a to bit 0
unsigned code(const char* s) {
  unsigned v = 0;
  int bit = 0;
  for (int i = 0; s[i]; ++i) {
    if (s[i] == ' ') continue;
    if (s[i] == '1') v |= 1u << bit;
    ++bit;
  }
  return v;
}

unsigned encode_from(unsigned byte, bool k, int disparity) { return encode_8b10b(byte, k, disparity); }

void known_code_groups() {
  CHECK(code("001111 1010") == 0x17C);
  CHECK(encode_from(kIdle, true, -1) == code("001111 1010"));
  CHECK(encode_from(kIdle, true, +1) == code("110000 0101"));
  CHECK(encode_from(kAlign, true, -1) == code("001111 0011"));
  CHECK(encode_from(kAlign, true, +1) == code("110000 1100"));
  CHECK(encode_from(kStart, true, -1) == code("110110 1000"));
  CHECK(encode_from(kEnd, true, -1) == code("101110 1000"));
  CHECK(encode_from(0x00, false, -1) == code("100111 0100"));
  CHECK(encode_from(0x00, false, +1) == code("011000 1011"));
  CHECK(encode_from(0xB5, false, -1) == code("101010 1010"));  // D21.5
  CHECK(encode_from(0xF1, false, -1) == code("100011 0111"));  // D17.7, alternate
  CHECK(encode_from(0xF1, false, +1) == code("100011 0001"));
  CHECK(encode_from(0xEB, false, +1) == code("110100 1000"));  // D11.7, alternate
  CHECK(encode_from(0xEB, false, -1) == code("110100 1110"));

  int rd = -1;
  encode_8b10b(kIdle, true, rd);
  CHECK(rd == +1);
  encode_8b10b(kIdle, true, rd);
  CHECK(rd == -1);
}

void round_trip_all() {
  int bad = 0;
  for (int start : {-1, 1})
    for (unsigned v = 0; v < 512; ++v) {
      bool k = v >= 256;
      unsigned byte = v & 0xFF;
      if (k && !valid_k(byte)) continue;
      int rd_enc = start, rd_dec = start;
      unsigned c = encode_8b10b(byte, k, rd_enc);
      Decoded d = decode_8b10b(c, rd_dec);
      if (d.byte != byte || d.k != k || d.code_error || d.disparity_error || rd_enc != rd_dec) ++bad;
      int ones = __builtin_popcount(c);
      if (ones != 4 && ones != 5 && ones != 6) ++bad;
    }
  CHECK(bad == 0);

  int rd = -1;
  Decoded d = decode_8b10b(code("110000 0101"), rd);
  CHECK(d.disparity_error && d.k && d.byte == kIdle);
  rd = -1;
  d = decode_8b10b(code("111111 0000"), rd);
  CHECK(d.code_error);
}

void run_length_and_balance() {
  std::mt19937 rng(7);
  int rd = -1, run = 0, longest = 0, last = -1, sum = -1, worst = 0;
  for (int i = 0; i < 20000; ++i) {
    bool k = (rng() % 16) == 0;
    unsigned byte = k ? kIdle : rng() & 0xFF;
    unsigned c = encode_8b10b(byte, k, rd);
    for (int b = 0; b < 10; ++b) {
      int bit = (c >> b) & 1;
      run = (bit == last) ? run + 1 : 1;
      last = bit;
      if (run > longest) longest = run;
      sum += bit ? 1 : -1;
      if (std::abs(sum) > worst) worst = std::abs(sum);
    }
  }
  CHECK(longest <= 5);
  CHECK(worst <= 3);
}

void crc_vectors() {
  const char* s = "123456789";
  CHECK(crc32(reinterpret_cast<const uint8_t*>(s), std::strlen(s)) == 0xCBF43926u);
  CHECK(crc32(nullptr, 0) == 0);
  uint8_t header[4] = {0x02, 0x05, 0x00, 0x00};
  CHECK(crc32(header, 4) == 0x8D86D57Cu);
  CHECK(frame_crc(frame_header(2, 5, 0), {}) == 0x8D86D57Cu);
}

void packing() {
  std::vector<word_t> two = {0x123456789ull, 0xFEDCBA987ull};
  std::vector<uint32_t> p = pack_words(two);
  CHECK(p.size() == 3 && p[0] == 0x23456789u && p[1] == 0xDCBA9871u && p[2] == 0xFEu);
  CHECK(frame_crc(frame_header(2, 7, 2), p) == 0xFA181AA5u);

  std::mt19937_64 rng(3);
  std::vector<word_t> eight(8);
  for (auto& w : eight) w = rng() & 0xFFFFFFFFFull;
  CHECK(pack_words(eight).size() == 9);
  CHECK(unpack_words(pack_words(eight), 8) == eight);
  CHECK(pack_words(std::vector<word_t>(200, 1)).size() == 225);
}

std::vector<uint64_t> lane_stream(const std::vector<SymbolTime>& symbols) {
  LaneEncoder enc;
  std::vector<uint64_t> out;
  for (const auto& s : symbols) out.push_back(enc.encode(s));
  return out;
}

std::vector<Frame> parse(const std::vector<uint64_t>& codes, FrameParser& parser) {
  LaneDecoder dec;
  std::vector<Frame> frames;
  Frame f;
  for (uint64_t c : codes)
    if (parser.push(dec.decode(c), f)) frames.push_back(f);
  return frames;
}

std::vector<SymbolTime> with_idles(const std::vector<SymbolTime>& body) {
  std::vector<SymbolTime> s(kMinIdles, control(kIdle));
  s.insert(s.end(), body.begin(), body.end());
  for (int i = 0; i < kMinIdles; ++i) s.push_back(control(kIdle));
  return s;
}

void frame_round_trip() {
  std::mt19937_64 rng(11);
  for (unsigned n : {0u, 1u, 7u, 8u, 9u, 200u}) {
    std::vector<word_t> words(n);
    for (auto& w : words) w = rng() & 0xFFFFFFFFFull;
    auto body = frame_body(3, 0xBEEF, words);
    CHECK(body.size() == 5 + (36 * n + 31) / 32);
    FrameParser parser;
    auto frames = parse(lane_stream(with_idles(body)), parser);
    CHECK(frames.size() == 1 && frames[0].words == words && frames[0].link == 3 && frames[0].sequence == 0xBEEF);
  }
}

// Every single-bit error from /S/ to /T/ must cost the frame
void flipped_bit_rejected() {
  std::vector<word_t> words = {0x123456789ull, 0x0ull, 0xFFFFFFFFFull, 0x800000001ull, 0x5A5A5A5A5ull};
  auto symbols = with_idles(frame_body(1, 42, words));
  auto clean = lane_stream(symbols);
  FrameParser good;
  CHECK(parse(clean, good).size() == 1);

  size_t first = kMinIdles + 1, last = symbols.size() - kMinIdles;  // /S/ .. /T/
  int accepted = 0, tried = 0;
  for (size_t t = first; t < last; ++t)
    for (int bit = 0; bit < 40; ++bit) {
      auto codes = clean;
      codes[t] ^= uint64_t(1) << bit;
      FrameParser parser;
      accepted += int(parse(codes, parser).size());
      ++tried;
    }
  CHECK(tried == 40 * 10);
  CHECK(accepted == 0);

  // The same frame with a wrong CRC word but clean code groups
  auto body = frame_body(1, 42, words);
  body[body.size() - 2].data ^= 1;
  FrameParser parser;
  CHECK(parse(lane_stream(with_idles(body)), parser).empty());
  CHECK(parser.crc_errors == 1);
}

void source_periods() {
  // An idle source still sends an empty frame every 240 symbol times
  LinkSource idle(2);
  FrameParser parser;
  LaneEncoder enc;
  LaneDecoder dec;
  Frame f;
  std::vector<uint64_t> starts;
  for (int t = 0; t < 2400; ++t) {
    SymbolTime s = idle.next(false);
    if (s.k && (s.data & 0xFF) == kAlign) starts.push_back(idle.time);
    if (parser.push(dec.decode(enc.encode(s)), f)) CHECK(f.words.empty() && f.link == 2);
  }
  bool spaced = starts.size() >= 9;
  for (size_t i = 1; i < starts.size(); ++i) spaced &= starts[i] - starts[i - 1] <= unsigned(kFramePeriod);
  CHECK(spaced);
  CHECK(parser.frames + 1 >= starts.size());

  // Whole groups only, and nothing but empty frames while throttled
  LinkSource source(0, 40);
  std::vector<word_t> group(16);
  for (int g = 0; g < 10; ++g) {
    for (int i = 0; i < 16; ++i) group[i] = word_t(g) << 8 | word_t(i);
    source.push_group(group);
  }
  FrameParser rx;
  LaneEncoder e2;
  LaneDecoder d2;
  std::vector<word_t> received;
  bool whole = true, quiet = true;
  for (int t = 0; t < 20000; ++t) {
    bool throttle = t >= 100 && t < 5000;
    SymbolTime s = source.next(throttle);
    if (rx.push(d2.decode(e2.encode(s)), f)) {
      whole &= f.words.size() % 16 == 0 && f.words.size() <= 40;
      if (t >= 400 && t < 5000) quiet &= f.words.empty();
      received.insert(received.end(), f.words.begin(), f.words.end());
    }
  }
  CHECK(whole);
  CHECK(quiet);
  CHECK(received.size() == 160 && received[17] == (word_t(1) << 8 | 1));
}

// Group tags come out with the symbol time of their last word, or as lost
void source_tags() {
  LinkSource source(3);
  source.push_group(std::vector<word_t>(16, 0x5), 0, 100);
  source.push_group(std::vector<word_t>(1, 0x6), 0, 101);
  source.push_group(std::vector<word_t>(16, 0x7), 0, 102);
  std::vector<std::pair<uint64_t, uint64_t>> done;
  for (int t = 0; t < 60; ++t) {
    source.next(false);
    for (uint64_t tag : source.completed) done.emplace_back(tag, source.time);
  }
  // Four idles, /A/, /S/, header, then 33 words in 38 payload symbol times
  CHECK(done.size() == 3);
  if (done.size() == 3) {
    CHECK(done[0].first == 100 && done[0].second == 7 + 18);
    CHECK(done[1].first == 101 && done[1].second == 7 + 20);
    CHECK(done[2].first == 102 && done[2].second == 7 + 38);
  }

  LinkSource bad(0);
  bad.corrupt_next = true;
  bad.push_group(std::vector<word_t>(4, 0x9), 0, 7);
  FrameParser parser;
  LaneEncoder enc;
  LaneDecoder dec;
  Frame f;
  int frames = 0;
  for (int t = 0; t < 600; ++t) frames += parser.push(dec.decode(enc.encode(bad.next(false))), f);
  CHECK(bad.lost == std::vector<uint64_t>{7});
  CHECK(parser.crc_errors == 1 && frames >= 1);
}

}  // namespace

int main() {
  known_code_groups();
  round_trip_all();
  run_length_and_balance();
  crc_vectors();
  packing();
  frame_round_trip();
  flipped_bit_rejected();
  source_periods();
  source_tags();
  return check::summary();
}
