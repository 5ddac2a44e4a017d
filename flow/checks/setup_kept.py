# Usage: python3 flow/checks/setup_kept.py LABEL REVISION_A_SLACKS REVISION_B_SLACKS
# Every endpoint that met setup in revision A must meet it in revision B, and B's worst
# slack may not fall below A's or 0 ps, whichever is lower.
import sys

label, start_path, final_path = sys.argv[1:4]


def stop(message):
    print(f"SETUP KEPT FAIL {label}: {message}")
    sys.exit(1)


def read_slacks(path):
    slacks = {}
    try:
        with open(path) as handle:
            for number, line in enumerate(handle, 1):
                fields = line.split()
                if len(fields) != 2:
                    stop(f"{path} line {number} unread: {line.strip()}")
                try:
                    slacks[fields[0]] = float(fields[1])
                except ValueError:
                    stop(f"{path} line {number} unread: {line.strip()}")
    except OSError as error:
        stop(str(error))
    if not slacks:
        stop(f"{path} lists no endpoint")
    return slacks


start = read_slacks(start_path)
final = read_slacks(final_path)
missing = [name for name in start if name not in final]
lost = sorted((final[name], name) for name, slack in start.items() if slack >= 0 and name in final and final[name] < 0)
worse = sum(1 for name, slack in start.items() if name in final and final[name] < slack)
start_worst = min(start.values())
final_worst = min(final.values())
floor = min(start_worst, 0.0)
for slack, name in lost[:10]:
    print(f"lost {name} {start[name]:.1f} ps to {slack:.1f} ps")
for name in missing[:10]:
    print(f"missing {name}")
print(f"SETUP KEPT {label}: {len(start)} endpoints, worst {start_worst:.1f} ps to {final_worst:.1f} ps (floor {floor:.1f}), "
      f"{worse} slower, {len(lost)} lost, {len(missing)} missing")
if lost or missing or final_worst < floor:
    print(f"SETUP KEPT FAIL {label}")
    sys.exit(1)
print(f"SETUP KEPT PASS {label}")
