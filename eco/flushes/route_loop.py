import os
import re
import shutil
import subprocess
import sys

work = os.environ["WORK_DIR"]
openroad = os.environ.get("OPENROAD", "openroad")
threads = os.environ.get("THREADS", "4")
rounds = 4

# The router sees the held wiring as special nets and misses corner spacing
# against them, so the routed nets are checked in the ECO's own database. A
# held net in a marker with a routed one is routed again with them, until no
# marker names a routed net.
names = open(os.path.join(work, "eco_flushes_nets.txt")).read().split()
for round_index in range(1, rounds + 1):
    list_path = os.path.join(work, f"eco_route_round{round_index}.txt")
    with open(list_path, "w") as handle:
        handle.write("\n".join(names) + "\n")
    routed_path = os.path.join(work, f"eco_route_round{round_index}.odb")
    log_path = os.path.join(work, "logs", f"route_nets_round{round_index}.log")
    environment = dict(os.environ, ROUTE_NETS=list_path, OUT_DB=routed_path, THREADS=threads)
    with open(log_path, "w") as log:
        status = subprocess.call([openroad, "-python", "-no_splash", "eco/flushes/route_nets.py"], env=environment,
                                 stdout=log, stderr=subprocess.STDOUT)
    if status != 0 or not os.path.exists(routed_path):
        sys.exit(f"route_loop: round {round_index} failed, see {log_path}")

    report_path = os.path.join(work, "reports", f"eco_route_round{round_index}_drc.rpt")
    check_log = os.path.join(work, "logs", f"check_nets_round{round_index}.log")
    environment = dict(os.environ, CHECK_DB=routed_path, ROUTE_NETS=list_path, CHECK_REPORT=report_path)
    with open(check_log, "w") as log:
        status = subprocess.call([openroad, "-no_splash", "-no_init", "-exit", "-threads", threads,
                                  "eco/flushes/check_nets.tcl"], env=environment, stdout=log, stderr=subprocess.STDOUT)
    if status != 0 or not os.path.exists(report_path):
        sys.exit(f"route_loop: the check of round {round_index} failed, see {check_log}")

    partners = set()
    markers = 0
    for sources in re.findall(r"srcs:(.*)", open(report_path).read()):
        nets = re.findall(r"net:(\S+)", sources)
        if set(nets) & set(names):
            markers += 1
            partners |= set(nets) - set(names)
    print(f"route_loop: round {round_index}, {len(names)} nets routed, {markers} markers name one of them, "
          f"{len(partners)} held nets in them", flush=True)
    if markers == 0:
        shutil.copyfile(routed_path, os.path.join(work, "eco_routed.odb"))
        shutil.copyfile(list_path, os.path.join(work, "eco_routed_nets.txt"))
        break
    if not partners:
        sys.exit(f"route_loop: round {round_index} leaves {markers} markers on the routed nets alone")
    names += sorted(partners)
else:
    sys.exit(f"route_loop: markers remain after {rounds} rounds")
