# Working on Queenfish-HRE

## Build folder

Every result goes to `build/`, which is never committed. Make it a link to a folder outside the checkout before the first run, so that a fresh checkout starts with an empty build and the results survive a new checkout:

    mkdir -p /var/cache/queenfish/build
    ln -sfn /var/cache/queenfish/build build

For a release run, link `build/` to a new, empty folder in a clean checkout and run `make signoff THREADS=10 SIGNOFF_FLAGS=--record`. It builds the release from its RTL, signs it off, runs the project's own checks and writes runs/signoff.csv. Then run the release bars, whose record check compares that file with the run, and write the views:

    signoff run signoff/queenfish_hre.toml --release -j 10 --out build/signoff/release
    make views check-views THREADS=4

The whole run takes most of a working day. A stop leaves every finished stage in the build folder, and `make signoff` with the same `THREADS` goes on from the first stage that is not done.

## Stages and restarts

Each flow stage writes its database under `build/flow` with a stamp that hashes the content of its inputs (scripts, settings, constraints and the database before it). A stage runs again only when that content changes, so after an edit `make gds` restarts from the first stage that the edit touches. The extraction after each routed stage has a stamp of its own, and the ECO stages depend on it.

Runs repeat exactly at one thread count. Give the same `THREADS` to every stage of a run (the release run used 10), and start long runs in the background.

## Runs

Every run that decides something gets a record in `runs/` (reStructuredText: the tool's own lines, the diagnosis, the fix, the figures before and after, and what was not checked), a row in `runs/README.rst`, and its layout picture (`make gds` writes `build/flow/reports/skew_hold.png`, the picture of the last stage). The figures in README.md and the documents name the run that made them.

## Sign-off

`signoff` is the project's sign-off. Its checks are never copied, wrapped or tested here. Open items stand in `signoff/pending`, one row each with its figure and reason. A row under which nothing fails must go.
