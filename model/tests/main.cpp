// Runs every registered test, or those whose name contains the argument
#include <cstring>

#include "check.hpp"

int main(int argc, char** argv) {
  int passed = 0, failed = 0;
  for (const auto& test : check::registry()) {
    if (argc > 1 && !strstr(test.name, argv[1])) continue;
    try {
      test.body();
      passed++;
    } catch (const std::exception& error) {
      failed++;
      printf("FAIL %s: %s\n", test.name, error.what());
    }
  }
  printf("%d passed, %d failed\n", passed, failed);
  return failed == 0 && passed > 0 ? 0 : 1;
}
