// Test runner
#include <cstring>
#include <exception>

#include "check.h"

namespace check {

bool wrong = false;
int failures = 0;
static bool quiet = false;

std::vector<Test>& registry() {
  static std::vector<Test> tests;
  return tests;
}

void fail(const char* file, int line, const std::string& what) {
  failures++;
  if (!quiet && failures <= 5)
    std::printf("    %s:%d: %s\n", file, line, what.c_str());
}

}  // namespace check

int main(int argc, char** argv) {
  const char* only = nullptr;
  for (int i = 1; i < argc; i++) {
    if (!std::strcmp(argv[i], "--wrong"))
      check::wrong = true;
    else
      only = argv[i];
  }
  check::quiet = check::wrong;

  int ran = 0, bad = 0;
  for (auto& t : check::registry()) {
    if (only && std::strcmp(only, t.name))
      continue;
    check::failures = 0;
    try {
      t.body();
    } catch (const std::exception& e) {
      check::fail(__FILE__, __LINE__, std::string("exception: ") + e.what());
    }
    ran++;
    bool failed = check::failures > 0;

    // in a wrong-input run a test that still passes is the error
    if (check::wrong) {
      std::printf("%-32s %s\n", t.name, failed ? "fails as it should" : "PASSES ON WRONG INPUT");
      bad += !failed;
    } else {
      std::printf("%-32s %s\n", t.name, failed ? "FAIL" : "pass");
      bad += failed;
    }
  }
  if (ran == 0) {
    std::printf("no test ran\n");
    return 1;
  }
  std::printf("%d tests, %d %s\n", ran, bad, check::wrong ? "not caught" : "failed");
  return bad ? 1 : 0;
}
