"""The abstracts of two grades must be the same in size, pins and supply shapes.

Usage: compare_abstracts.py FIRST.lef SECOND.lef
Prints PASS or FAIL lines and ends with 'compare_abstracts: PASS' only when
both files hold one macro of the same size and every pin has the same
direction, use and shapes on each layer. Blockages are not compared.
"""
import re
import sys


def fail(message):
    print("FAIL " + message)
    print("compare_abstracts: FAIL")
    sys.exit(1)


def read_abstract(path):
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(str(error))
    macros = [line.split()[1] for line in lines if re.match(r"\s*MACRO\s+\S+", line)]
    if len(macros) != 1:
        fail("%s holds %d macros, one expected" % (path, len(macros)))
    size = None
    pins = {}
    pin = None
    layer = None
    in_obs = False
    for number, line in enumerate(lines, 1):
        words = line.replace(";", " ").split()
        if not words:
            continue
        key = words[0]
        if key == "SIZE":
            if len(words) != 4 or words[2] != "BY":
                fail("%s:%d: unparsed SIZE" % (path, number))
            size = (float(words[1]), float(words[3]))
        elif key == "OBS":
            in_obs = True
        elif key == "PIN":
            pin = words[1]
            pins[pin] = {"direction": None, "use": None, "shapes": set()}
            in_obs = False
        elif key == "END" and pin is not None and len(words) == 2 and words[1] == pin:
            pin = None
            layer = None
        elif in_obs:
            continue
        elif pin is not None and key == "DIRECTION":
            pins[pin]["direction"] = words[1]
        elif pin is not None and key == "USE":
            pins[pin]["use"] = words[1]
        elif pin is not None and key == "LAYER":
            layer = words[1]
        elif pin is not None and key == "RECT":
            if layer is None or len(words) != 5:
                fail("%s:%d: unparsed RECT" % (path, number))
            try:
                box = tuple(round(float(value), 4) for value in words[1:])
            except ValueError:
                fail("%s:%d: unparsed RECT" % (path, number))
            pins[pin]["shapes"].add((layer,) + box)
        elif pin is not None and key not in ("PORT", "END", "SHAPE", "ANTENNAGATEAREA",
                                              "ANTENNADIFFAREA", "ANTENNAPARTIALMETALAREA"):
            fail("%s:%d: unparsed line in pin %s: %s" % (path, number, pin, line.strip()))
    if size is None:
        fail("%s has no SIZE" % path)
    if not pins:
        fail("%s has no pins" % path)
    return size, pins


def main():
    if len(sys.argv) != 3:
        fail("two LEF files expected")
    first_path, second_path = sys.argv[1:]
    first_size, first_pins = read_abstract(first_path)
    second_size, second_pins = read_abstract(second_path)
    faults = 0

    if first_size != second_size:
        print("FAIL size %s x %s against %s x %s" % (first_size + second_size))
        faults += 1
    else:
        print("PASS size %g x %g um" % first_size)

    missing = sorted(set(first_pins) ^ set(second_pins))
    if missing:
        print("FAIL pins in one abstract only: %s" % " ".join(missing[:10]))
        faults += 1
    differing = [name for name in sorted(set(first_pins) & set(second_pins))
                 if first_pins[name] != second_pins[name]]
    for name in differing[:10]:
        print("FAIL pin %s differs in direction, use or shapes" % name)
    faults += len(differing)
    if not missing and not differing:
        supply = [name for name, pin in first_pins.items() if pin["use"] in ("POWER", "GROUND")]
        supply_shapes = sum(1 for name in supply for shape in first_pins[name]["shapes"] if shape[0] == "M7")
        print("PASS %d pins alike, %d of them supply pins with %d M7 shapes" %
              (len(first_pins), len(supply), supply_shapes))
        if supply_shapes == 0:
            print("FAIL no M7 supply shape in %s" % first_path)
            faults += 1

    print("compare_abstracts: %s" % ("FAIL" if faults else "PASS"))
    sys.exit(1 if faults else 0)


if __name__ == "__main__":
    main()
