#!/bin/bash
# Build and run the top-level unit harnesses
set -e
cd "$(dirname "$0")"
make --no-print-directory all
