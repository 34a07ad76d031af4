#!/bin/sh
# Four-state simulation of a unit test: FILE_LIST TOP LOG
exec poppy sim -f "$1" --top "$2" --seed 1 > "$3"
