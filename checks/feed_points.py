#!/usr/bin/env python3
"""Fails when the sign-off's feed points differ from those that the power grid script wrote."""
import sys
import tomllib

RAILS = ("VDD", "VSS")

# Both files give coordinates to 3 decimals, so points within half a nanometre are equal
TOLERANCE = 0.0005
SHOWN = 5


def cannot_run(message):
    print(f"feed-points: FAIL, {message}")
    sys.exit(2)


def read_sources(path):
    try:
        with open(path, "rb") as source:
            document = tomllib.load(source)
    except OSError as error:
        cannot_run(f"cannot read {path}: {error.strerror}")
    except tomllib.TOMLDecodeError as error:
        cannot_run(f"cannot parse {path}: {error}")

    power = document.get("power")
    if not isinstance(power, dict) or not isinstance(power.get("sources"), dict):
        cannot_run(f"{path} has no [power] table with sources")

    rails = {}
    for rail, points in power["sources"].items():
        if not isinstance(points, list):
            cannot_run(f"{path}: sources.{rail} is not a list")
        rails[rail] = []
        for point in points:
            if (not isinstance(point, list) or len(point) != 3 or not isinstance(point[0], str)
                    or any(isinstance(value, bool) or not isinstance(value, (int, float)) for value in point[1:])):
                cannot_run(f"{path}: sources.{rail} holds {point!r}, not [layer, x, y]")
            rails[rail].append((point[0], float(point[1]), float(point[2])))
    return rails


def same(first, second):
    return (first[0] == second[0] and abs(first[1] - second[1]) <= TOLERANCE
            and abs(first[2] - second[2]) <= TOLERANCE)


# Points of one list that have no partner in the other, each partner used once
def unmatched(points, others):
    left = list(others)
    alone = []
    for point in points:
        for index, other in enumerate(left):
            if same(point, other):
                del left[index]
                break
        else:
            alone.append(point)
    return alone, left


def coordinate(value):
    text = f"{value:.4f}"
    return text[:-1] if text.endswith("0") else text


def shown(points):
    text = ", ".join(f"{layer} ({coordinate(x)}, {coordinate(y)})" for layer, x, y in points[:SHOWN])
    return text + (f" and {len(points) - SHOWN} more" if len(points) > SHOWN else "")


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: feed_points.py CONFIG GENERATED")
    config_path, generated_path = sys.argv[1:]
    configured = read_sources(config_path)
    generated = read_sources(generated_path)

    # Rails and points
    problems = []
    differences = 0
    for rail in sorted(set(RAILS) | set(configured) | set(generated)):
        for rails, path in ((configured, config_path), (generated, generated_path)):
            if rail not in rails:
                problems.append(f"{rail} missing from {path}")
            elif not rails[rail]:
                problems.append(f"{rail} empty in {path}")
        if rail not in configured or rail not in generated or not configured[rail] or not generated[rail]:
            differences += max(len(configured.get(rail, [])), len(generated.get(rail, [])), 1)
            continue
        missing, extra = unmatched(configured[rail], generated[rail])
        if missing:
            problems.append(f"{rail}: {len(missing)} of the configuration's {len(configured[rail])} points "
                            f"not generated: {shown(missing)}")
        if extra:
            problems.append(f"{rail}: {len(extra)} of the {len(generated[rail])} generated points "
                            f"not in the configuration: {shown(extra)}")
        differences += len(missing) + len(extra)

    print(f"FIGURE feed_point_differences {differences}")
    if problems:
        for problem in problems:
            print(f"feed-points: {problem}")
        print(f"feed-points: FAIL, {differences} {'difference' if differences == 1 else 'differences'} between {config_path} and {generated_path}; "
              f"{problems[0]}")
        sys.exit(1)
    print(f"feed-points: PASS, {len(configured['VDD'])} points on VDD and {len(configured['VSS'])} on VSS equal "
          f"({config_path}, {generated_path})")


if __name__ == "__main__":
    main()
