// Minimal test registry and checks
#pragma once

#include <cstdio>
#include <functional>
#include <sstream>
#include <stdexcept>
#include <string>
#include <vector>

namespace check {

struct Failure : std::runtime_error {
  explicit Failure(const std::string& what) : std::runtime_error(what) {}
};

struct Case {
  const char* name;
  std::function<void()> body;
};

inline std::vector<Case>& registry() {
  static std::vector<Case> cases;
  return cases;
}

struct Register {
  Register(const char* name, std::function<void()> body) { registry().push_back({name, body}); }
};

template <typename A, typename B>
void equal(const A& actual, const B& expected, const char* text, const char* file, int line) {
  if (actual == expected) return;
  std::ostringstream message;
  message << file << ":" << line << ": " << text << ": got " << +actual << ", expected " << +expected;
  throw Failure(message.str());
}

inline void truth(bool value, const char* text, const char* file, int line) {
  if (value) return;
  std::ostringstream message;
  message << file << ":" << line << ": " << text << " is false";
  throw Failure(message.str());
}

}  // namespace check

#define TEST_JOIN2(a, b) a##b
#define TEST_JOIN(a, b) TEST_JOIN2(a, b)
#define TEST(name)                                                            \
  static void name();                                                         \
  static check::Register TEST_JOIN(register_, name)(#name, name);             \
  static void name()
#define CHECK(expr) check::truth(bool(expr), #expr, __FILE__, __LINE__)
#define CHECK_EQ(actual, expected) check::equal((actual), (expected), #actual, __FILE__, __LINE__)
#define CHECK_THROWS(expr)                                                    \
  do {                                                                        \
    bool thrown = false;                                                      \
    try {                                                                     \
      expr;                                                                   \
    } catch (const std::exception&) {                                         \
      thrown = true;                                                          \
    }                                                                         \
    check::truth(thrown, "throws: " #expr, __FILE__, __LINE__);               \
  } while (0)
