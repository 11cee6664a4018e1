#!/usr/bin/env python3
# ==========================================================================
# check_grades.py  Design descriptions of the two core clock grades
# ==========================================================================

import argparse
import copy
import json
import sys

GRADE_PERIOD_NS = 1.052


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("base", help="design description of the 850 MHz grade")
    parser.add_argument("grade", help="design description of the 950 MHz grade")
    arguments = parser.parse_args()

    documents = []
    for path in (arguments.base, arguments.grade):
        try:
            with open(path) as handle:
                documents.append(json.load(handle))
        except (OSError, ValueError) as error:
            sys.exit("check_grades: FAILED (%s not read: %s)" % (path, error))
    base, grade = documents

    # The grade differs only in the core clock's period and target
    expected = copy.deepcopy(base)
    cores = [clock for clock in expected.get("clocks", []) if clock.get("port") == "clk_core"]
    if len(cores) != 1:
        sys.exit("check_grades: FAILED (%s names clk_core %d times)" % (arguments.base, len(cores)))
    cores[0]["period_ns"] = GRADE_PERIOD_NS
    cores[0]["target_ns"] = GRADE_PERIOD_NS
    if grade != expected:
        keys = sorted(key for key in set(grade) | set(expected) if grade.get(key) != expected.get(key))
        sys.exit("check_grades: FAILED (%s differs from %s beyond clk_core in: %s)" % (
            arguments.grade, arguments.base, ", ".join(keys)))
    print("check_grades: PASSED (%s is %s with clk_core at %.3f ns)" % (arguments.grade, arguments.base, GRADE_PERIOD_NS))


if __name__ == "__main__":
    main()
