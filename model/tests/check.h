// Minimal test registry for the model's unit tests
#pragma once

#include <cstdio>
#include <functional>
#include <string>
#include <vector>

namespace check {

struct Test {
  const char* name;
  std::function<void()> body;
};

std::vector<Test>& registry();
extern bool wrong;      // run every test on its deliberately wrong input
extern int failures;    // failed checks in the running test

struct Register {
  Register(const char* name, std::function<void()> body) { registry().push_back({name, body}); }
};

// pick the deliberately wrong input in --wrong runs
template <typename T>
T pick(T good, T bad) { return wrong ? bad : good; }

void fail(const char* file, int line, const std::string& what);

}  // namespace check

#define TEST(name)                                                   \
  static void test_##name();                                         \
  static check::Register register_##name(#name, test_##name);        \
  static void test_##name()

#define CHECK(cond)                                                  \
  do {                                                               \
    if (!(cond))                                                     \
      check::fail(__FILE__, __LINE__, #cond);                        \
  } while (0)

#define CHECK_EQ(a, b)                                               \
  do {                                                               \
    auto va_ = (a);                                                  \
    auto vb_ = (b);                                                  \
    if (!(va_ == vb_))                                               \
      check::fail(__FILE__, __LINE__,                                \
                  std::string(#a " == " #b ", got ") +               \
                      std::to_string(va_) + " and " + std::to_string(vb_)); \
  } while (0)
