// Minimal checks for the model's unit tests
#pragma once
#include <cstdio>

namespace check {

inline int passed = 0;
inline int failed = 0;

inline bool expect(bool ok, const char* what, const char* file, int line) {
  if (ok) {
    ++passed;
  } else {
    ++failed;
    std::printf("FAIL %s:%d: %s\n", file, line, what);
  }
  return ok;
}

inline int summary() {
  std::printf("%d passed, %d failed\n", passed, failed);
  return failed == 0 && passed > 0 ? 0 : 1;
}

}  // namespace check

#define CHECK(cond) check::expect(bool(cond), #cond, __FILE__, __LINE__)
