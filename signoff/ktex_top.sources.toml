# Written by flow/ktex_top/bumps.tcl from the top's grid; do not edit.
[power]
sources.VDD = [
    ["M9", 23.428, 8.075],
    ["M9", 23.428, 11.075],
    ["M9", 23.428, 14.075],
    ["M9", 23.428, 17.075],
    ["M9", 23.428, 20.075],
    ["M9", 17.428, 8.075],
    ["M9", 17.428, 11.075],
    ["M9", 17.428, 14.075],
    ["M9", 17.428, 17.075],
    ["M9", 17.428, 20.075],
    ["M9", 11.428, 8.075],
    ["M9", 11.428, 11.075],
    ["M9", 11.428, 14.075],
    ["M9", 11.428, 17.075],
    ["M9", 11.428, 20.075],
    ["M9", 23.428, 58.075],
    ["M9", 23.428, 61.075],
    ["M9", 23.428, 64.075],
    ["M9", 23.428, 67.075],
    ["M9", 23.428, 70.075],
    ["M9", 17.428, 58.075],
    ["M9", 17.428, 61.075],
    ["M9", 17.428, 64.075],
    ["M9", 17.428, 67.075],
    ["M9", 17.428, 70.075],
    ["M9", 11.428, 58.075],
    ["M9", 11.428, 61.075],
    ["M9", 11.428, 64.075],
    ["M9", 11.428, 67.075],
    ["M9", 11.428, 70.075],
    ["M9", 23.428, 108.075],
    ["M9", 23.428, 111.075],
    ["M9", 23.428, 114.075],
    ["M9", 23.428, 117.075],
    ["M9", 23.428, 120.075],
    ["M9", 17.428, 108.075],
    ["M9", 17.428, 111.075],
    ["M9", 17.428, 114.075],
    ["M9", 17.428, 117.075],
    ["M9", 17.428, 120.075],
    ["M9", 11.428, 108.075],
    ["M9", 11.428, 111.075],
    ["M9", 11.428, 114.075],
    ["M9", 11.428, 117.075],
    ["M9", 11.428, 120.075],
    ["M9", 23.428, 158.075],
    ["M9", 23.428, 161.075],
    ["M9", 23.428, 164.075],
    ["M9", 23.428, 167.075],
    ["M9", 23.428, 170.075],
    ["M9", 17.428, 158.075],
    ["M9", 17.428, 161.075],
    ["M9", 17.428, 164.075],
    ["M9", 17.428, 167.075],
    ["M9", 17.428, 170.075],
    ["M9", 11.428, 158.075],
    ["M9", 11.428, 161.075],
    ["M9", 11.428, 164.075],
    ["M9", 11.428, 167.075],
    ["M9", 11.428, 170.075],
    ["M9", 23.428, 208.075],
    ["M9", 23.428, 211.075],
    ["M9", 23.428, 214.075],
    ["M9", 23.428, 217.075],
    ["M9", 23.428, 220.075],
    ["M9", 17.428, 208.075],
    ["M9", 17.428, 211.075],
    ["M9", 17.428, 214.075],
    ["M9", 17.428, 217.075],
    ["M9", 17.428, 220.075],
    ["M9", 11.428, 208.075],
    ["M9", 11.428, 211.075],
    ["M9", 11.428, 214.075],
    ["M9", 11.428, 217.075],
    ["M9", 11.428, 220.075],
    ["M9", 73.428, 8.075],
    ["M9", 73.428, 11.075],
    ["M9", 73.428, 14.075],
    ["M9", 73.428, 17.075],
    ["M9", 73.428, 20.075],
    ["M9", 67.428, 8.075],
    ["M9", 67.428, 11.075],
    ["M9", 67.428, 14.075],
    ["M9", 67.428, 17.075],
    ["M9", 67.428, 20.075],
    ["M9", 61.428, 8.075],
    ["M9", 61.428, 11.075],
    ["M9", 61.428, 14.075],
    ["M9", 61.428, 17.075],
    ["M9", 61.428, 20.075],
    ["M9", 73.428, 58.075],
    ["M9", 73.428, 61.075],
    ["M9", 73.428, 64.075],
    ["M9", 73.428, 67.075],
    ["M9", 73.428, 70.075],
    ["M9", 67.428, 58.075],
    ["M9", 67.428, 61.075],
    ["M9", 67.428, 64.075],
    ["M9", 67.428, 67.075],
    ["M9", 67.428, 70.075],
    ["M9", 61.428, 58.075],
    ["M9", 61.428, 61.075],
    ["M9", 61.428, 64.075],
    ["M9", 61.428, 67.075],
    ["M9", 61.428, 70.075],
    ["M9", 73.428, 108.075],
    ["M9", 73.428, 111.075],
    ["M9", 73.428, 114.075],
    ["M9", 73.428, 117.075],
    ["M9", 73.428, 120.075],
    ["M9", 67.428, 108.075],
    ["M9", 67.428, 111.075],
    ["M9", 67.428, 114.075],
    ["M9", 67.428, 117.075],
    ["M9", 67.428, 120.075],
    ["M9", 61.428, 108.075],
    ["M9", 61.428, 111.075],
    ["M9", 61.428, 114.075],
    ["M9", 61.428, 117.075],
    ["M9", 61.428, 120.075],
    ["M9", 73.428, 158.075],
    ["M9", 73.428, 161.075],
    ["M9", 73.428, 164.075],
    ["M9", 73.428, 167.075],
    ["M9", 73.428, 170.075],
    ["M9", 67.428, 158.075],
    ["M9", 67.428, 161.075],
    ["M9", 67.428, 164.075],
    ["M9", 67.428, 167.075],
    ["M9", 67.428, 170.075],
    ["M9", 61.428, 158.075],
    ["M9", 61.428, 161.075],
    ["M9", 61.428, 164.075],
    ["M9", 61.428, 167.075],
    ["M9", 61.428, 170.075],
    ["M9", 73.428, 208.075],
    ["M9", 73.428, 211.075],
    ["M9", 73.428, 214.075],
    ["M9", 73.428, 217.075],
    ["M9", 73.428, 220.075],
    ["M9", 67.428, 208.075],
    ["M9", 67.428, 211.075],
    ["M9", 67.428, 214.075],
    ["M9", 67.428, 217.075],
    ["M9", 67.428, 220.075],
    ["M9", 61.428, 208.075],
    ["M9", 61.428, 211.075],
    ["M9", 61.428, 214.075],
    ["M9", 61.428, 217.075],
    ["M9", 61.428, 220.075],
    ["M9", 123.428, 8.075],
    ["M9", 123.428, 11.075],
    ["M9", 123.428, 14.075],
    ["M9", 123.428, 17.075],
    ["M9", 123.428, 20.075],
    ["M9", 117.428, 8.075],
    ["M9", 117.428, 11.075],
    ["M9", 117.428, 14.075],
    ["M9", 117.428, 17.075],
    ["M9", 117.428, 20.075],
    ["M9", 111.428, 8.075],
    ["M9", 111.428, 11.075],
    ["M9", 111.428, 14.075],
    ["M9", 111.428, 17.075],
    ["M9", 111.428, 20.075],
    ["M9", 123.428, 58.075],
    ["M9", 123.428, 61.075],
    ["M9", 123.428, 64.075],
    ["M9", 123.428, 67.075],
    ["M9", 123.428, 70.075],
    ["M9", 117.428, 58.075],
    ["M9", 117.428, 61.075],
    ["M9", 117.428, 64.075],
    ["M9", 117.428, 67.075],
    ["M9", 117.428, 70.075],
    ["M9", 111.428, 58.075],
    ["M9", 111.428, 61.075],
    ["M9", 111.428, 64.075],
    ["M9", 111.428, 67.075],
    ["M9", 111.428, 70.075],
    ["M9", 123.428, 108.075],
    ["M9", 123.428, 111.075],
    ["M9", 123.428, 114.075],
    ["M9", 123.428, 117.075],
    ["M9", 123.428, 120.075],
    ["M9", 117.428, 108.075],
    ["M9", 117.428, 111.075],
    ["M9", 117.428, 114.075],
    ["M9", 117.428, 117.075],
    ["M9", 117.428, 120.075],
    ["M9", 111.428, 108.075],
    ["M9", 111.428, 111.075],
    ["M9", 111.428, 114.075],
    ["M9", 111.428, 117.075],
    ["M9", 111.428, 120.075],
    ["M9", 123.428, 158.075],
    ["M9", 123.428, 161.075],
    ["M9", 123.428, 164.075],
    ["M9", 123.428, 167.075],
    ["M9", 123.428, 170.075],
    ["M9", 117.428, 158.075],
    ["M9", 117.428, 161.075],
    ["M9", 117.428, 164.075],
    ["M9", 117.428, 167.075],
    ["M9", 117.428, 170.075],
    ["M9", 111.428, 158.075],
    ["M9", 111.428, 161.075],
    ["M9", 111.428, 164.075],
    ["M9", 111.428, 167.075],
    ["M9", 111.428, 170.075],
    ["M9", 123.428, 208.075],
    ["M9", 123.428, 211.075],
    ["M9", 123.428, 214.075],
    ["M9", 123.428, 217.075],
    ["M9", 123.428, 220.075],
    ["M9", 117.428, 208.075],
    ["M9", 117.428, 211.075],
    ["M9", 117.428, 214.075],
    ["M9", 117.428, 217.075],
    ["M9", 117.428, 220.075],
    ["M9", 111.428, 208.075],
    ["M9", 111.428, 211.075],
    ["M9", 111.428, 214.075],
    ["M9", 111.428, 217.075],
    ["M9", 111.428, 220.075],
    ["M9", 173.428, 8.075],
    ["M9", 173.428, 11.075],
    ["M9", 173.428, 14.075],
    ["M9", 173.428, 17.075],
    ["M9", 173.428, 20.075],
    ["M9", 167.428, 8.075],
    ["M9", 167.428, 11.075],
    ["M9", 167.428, 14.075],
    ["M9", 167.428, 17.075],
    ["M9", 167.428, 20.075],
    ["M9", 161.428, 8.075],
    ["M9", 161.428, 11.075],
    ["M9", 161.428, 14.075],
    ["M9", 161.428, 17.075],
    ["M9", 161.428, 20.075],
    ["M9", 173.428, 58.075],
    ["M9", 173.428, 61.075],
    ["M9", 173.428, 64.075],
    ["M9", 173.428, 67.075],
    ["M9", 173.428, 70.075],
    ["M9", 167.428, 58.075],
    ["M9", 167.428, 61.075],
    ["M9", 167.428, 64.075],
    ["M9", 167.428, 67.075],
    ["M9", 167.428, 70.075],
    ["M9", 161.428, 58.075],
    ["M9", 161.428, 61.075],
    ["M9", 161.428, 64.075],
    ["M9", 161.428, 67.075],
    ["M9", 161.428, 70.075],
    ["M9", 173.428, 108.075],
    ["M9", 173.428, 111.075],
    ["M9", 173.428, 114.075],
    ["M9", 173.428, 117.075],
    ["M9", 173.428, 120.075],
    ["M9", 167.428, 108.075],
    ["M9", 167.428, 111.075],
    ["M9", 167.428, 114.075],
    ["M9", 167.428, 117.075],
    ["M9", 167.428, 120.075],
    ["M9", 161.428, 108.075],
    ["M9", 161.428, 111.075],
    ["M9", 161.428, 114.075],
    ["M9", 161.428, 117.075],
    ["M9", 161.428, 120.075],
    ["M9", 173.428, 158.075],
    ["M9", 173.428, 161.075],
    ["M9", 173.428, 164.075],
    ["M9", 173.428, 167.075],
    ["M9", 173.428, 170.075],
    ["M9", 167.428, 158.075],
    ["M9", 167.428, 161.075],
    ["M9", 167.428, 164.075],
    ["M9", 167.428, 167.075],
    ["M9", 167.428, 170.075],
    ["M9", 161.428, 158.075],
    ["M9", 161.428, 161.075],
    ["M9", 161.428, 164.075],
    ["M9", 161.428, 167.075],
    ["M9", 161.428, 170.075],
    ["M9", 173.428, 208.075],
    ["M9", 173.428, 211.075],
    ["M9", 173.428, 214.075],
    ["M9", 173.428, 217.075],
    ["M9", 173.428, 220.075],
    ["M9", 167.428, 208.075],
    ["M9", 167.428, 211.075],
    ["M9", 167.428, 214.075],
    ["M9", 167.428, 217.075],
    ["M9", 167.428, 220.075],
    ["M9", 161.428, 208.075],
    ["M9", 161.428, 211.075],
    ["M9", 161.428, 214.075],
    ["M9", 161.428, 217.075],
    ["M9", 161.428, 220.075],
    ["M9", 223.428, 8.075],
    ["M9", 223.428, 11.075],
    ["M9", 223.428, 14.075],
    ["M9", 223.428, 17.075],
    ["M9", 223.428, 20.075],
    ["M9", 217.428, 8.075],
    ["M9", 217.428, 11.075],
    ["M9", 217.428, 14.075],
    ["M9", 217.428, 17.075],
    ["M9", 217.428, 20.075],
    ["M9", 211.428, 8.075],
    ["M9", 211.428, 11.075],
    ["M9", 211.428, 14.075],
    ["M9", 211.428, 17.075],
    ["M9", 211.428, 20.075],
    ["M9", 223.428, 58.075],
    ["M9", 223.428, 61.075],
    ["M9", 223.428, 64.075],
    ["M9", 223.428, 67.075],
    ["M9", 223.428, 70.075],
    ["M9", 217.428, 58.075],
    ["M9", 217.428, 61.075],
    ["M9", 217.428, 64.075],
    ["M9", 217.428, 67.075],
    ["M9", 217.428, 70.075],
    ["M9", 211.428, 58.075],
    ["M9", 211.428, 61.075],
    ["M9", 211.428, 64.075],
    ["M9", 211.428, 67.075],
    ["M9", 211.428, 70.075],
    ["M9", 223.428, 108.075],
    ["M9", 223.428, 111.075],
    ["M9", 223.428, 114.075],
    ["M9", 223.428, 117.075],
    ["M9", 223.428, 120.075],
    ["M9", 217.428, 108.075],
    ["M9", 217.428, 111.075],
    ["M9", 217.428, 114.075],
    ["M9", 217.428, 117.075],
    ["M9", 217.428, 120.075],
    ["M9", 211.428, 108.075],
    ["M9", 211.428, 111.075],
    ["M9", 211.428, 114.075],
    ["M9", 211.428, 117.075],
    ["M9", 211.428, 120.075],
    ["M9", 223.428, 158.075],
    ["M9", 223.428, 161.075],
    ["M9", 223.428, 164.075],
    ["M9", 223.428, 167.075],
    ["M9", 223.428, 170.075],
    ["M9", 217.428, 158.075],
    ["M9", 217.428, 161.075],
    ["M9", 217.428, 164.075],
    ["M9", 217.428, 167.075],
    ["M9", 217.428, 170.075],
    ["M9", 211.428, 158.075],
    ["M9", 211.428, 161.075],
    ["M9", 211.428, 164.075],
    ["M9", 211.428, 167.075],
    ["M9", 211.428, 170.075],
    ["M9", 223.428, 208.075],
    ["M9", 223.428, 211.075],
    ["M9", 223.428, 214.075],
    ["M9", 223.428, 217.075],
    ["M9", 223.428, 220.075],
    ["M9", 217.428, 208.075],
    ["M9", 217.428, 211.075],
    ["M9", 217.428, 214.075],
    ["M9", 217.428, 217.075],
    ["M9", 217.428, 220.075],
    ["M9", 211.428, 208.075],
    ["M9", 211.428, 211.075],
    ["M9", 211.428, 214.075],
    ["M9", 211.428, 217.075],
    ["M9", 211.428, 220.075],
    ["M9", 273.428, 8.075],
    ["M9", 273.428, 11.075],
    ["M9", 273.428, 14.075],
    ["M9", 273.428, 17.075],
    ["M9", 273.428, 20.075],
    ["M9", 267.428, 8.075],
    ["M9", 267.428, 11.075],
    ["M9", 267.428, 14.075],
    ["M9", 267.428, 17.075],
    ["M9", 267.428, 20.075],
    ["M9", 261.428, 8.075],
    ["M9", 261.428, 11.075],
    ["M9", 261.428, 14.075],
    ["M9", 261.428, 17.075],
    ["M9", 261.428, 20.075],
    ["M9", 273.428, 58.075],
    ["M9", 273.428, 61.075],
    ["M9", 273.428, 64.075],
    ["M9", 273.428, 67.075],
    ["M9", 273.428, 70.075],
    ["M9", 267.428, 58.075],
    ["M9", 267.428, 61.075],
    ["M9", 267.428, 64.075],
    ["M9", 267.428, 67.075],
    ["M9", 267.428, 70.075],
    ["M9", 261.428, 58.075],
    ["M9", 261.428, 61.075],
    ["M9", 261.428, 64.075],
    ["M9", 261.428, 67.075],
    ["M9", 261.428, 70.075],
    ["M9", 273.428, 108.075],
    ["M9", 273.428, 111.075],
    ["M9", 273.428, 114.075],
    ["M9", 273.428, 117.075],
    ["M9", 273.428, 120.075],
    ["M9", 267.428, 108.075],
    ["M9", 267.428, 111.075],
    ["M9", 267.428, 114.075],
    ["M9", 267.428, 117.075],
    ["M9", 267.428, 120.075],
    ["M9", 261.428, 108.075],
    ["M9", 261.428, 111.075],
    ["M9", 261.428, 114.075],
    ["M9", 261.428, 117.075],
    ["M9", 261.428, 120.075],
    ["M9", 273.428, 158.075],
    ["M9", 273.428, 161.075],
    ["M9", 273.428, 164.075],
    ["M9", 273.428, 167.075],
    ["M9", 273.428, 170.075],
    ["M9", 267.428, 158.075],
    ["M9", 267.428, 161.075],
    ["M9", 267.428, 164.075],
    ["M9", 267.428, 167.075],
    ["M9", 267.428, 170.075],
    ["M9", 261.428, 158.075],
    ["M9", 261.428, 161.075],
    ["M9", 261.428, 164.075],
    ["M9", 261.428, 167.075],
    ["M9", 261.428, 170.075],
    ["M9", 273.428, 208.075],
    ["M9", 273.428, 211.075],
    ["M9", 273.428, 214.075],
    ["M9", 273.428, 217.075],
    ["M9", 273.428, 220.075],
    ["M9", 267.428, 208.075],
    ["M9", 267.428, 211.075],
    ["M9", 267.428, 214.075],
    ["M9", 267.428, 217.075],
    ["M9", 267.428, 220.075],
    ["M9", 261.428, 208.075],
    ["M9", 261.428, 211.075],
    ["M9", 261.428, 214.075],
    ["M9", 261.428, 217.075],
    ["M9", 261.428, 220.075],
    ["M9", 323.428, 8.075],
    ["M9", 323.428, 11.075],
    ["M9", 323.428, 14.075],
    ["M9", 323.428, 17.075],
    ["M9", 323.428, 20.075],
    ["M9", 317.428, 8.075],
    ["M9", 317.428, 11.075],
    ["M9", 317.428, 14.075],
    ["M9", 317.428, 17.075],
    ["M9", 317.428, 20.075],
    ["M9", 311.428, 8.075],
    ["M9", 311.428, 11.075],
    ["M9", 311.428, 14.075],
    ["M9", 311.428, 17.075],
    ["M9", 311.428, 20.075],
    ["M9", 323.428, 58.075],
    ["M9", 323.428, 61.075],
    ["M9", 323.428, 64.075],
    ["M9", 323.428, 67.075],
    ["M9", 323.428, 70.075],
    ["M9", 317.428, 58.075],
    ["M9", 317.428, 61.075],
    ["M9", 317.428, 64.075],
    ["M9", 317.428, 67.075],
    ["M9", 317.428, 70.075],
    ["M9", 311.428, 58.075],
    ["M9", 311.428, 61.075],
    ["M9", 311.428, 64.075],
    ["M9", 311.428, 67.075],
    ["M9", 311.428, 70.075],
    ["M9", 323.428, 108.075],
    ["M9", 323.428, 111.075],
    ["M9", 323.428, 114.075],
    ["M9", 323.428, 117.075],
    ["M9", 323.428, 120.075],
    ["M9", 317.428, 108.075],
    ["M9", 317.428, 111.075],
    ["M9", 317.428, 114.075],
    ["M9", 317.428, 117.075],
    ["M9", 317.428, 120.075],
    ["M9", 311.428, 108.075],
    ["M9", 311.428, 111.075],
    ["M9", 311.428, 114.075],
    ["M9", 311.428, 117.075],
    ["M9", 311.428, 120.075],
    ["M9", 323.428, 158.075],
    ["M9", 323.428, 161.075],
    ["M9", 323.428, 164.075],
    ["M9", 323.428, 167.075],
    ["M9", 323.428, 170.075],
    ["M9", 317.428, 158.075],
    ["M9", 317.428, 161.075],
    ["M9", 317.428, 164.075],
    ["M9", 317.428, 167.075],
    ["M9", 317.428, 170.075],
    ["M9", 311.428, 158.075],
    ["M9", 311.428, 161.075],
    ["M9", 311.428, 164.075],
    ["M9", 311.428, 167.075],
    ["M9", 311.428, 170.075],
    ["M9", 323.428, 208.075],
    ["M9", 323.428, 211.075],
    ["M9", 323.428, 214.075],
    ["M9", 323.428, 217.075],
    ["M9", 323.428, 220.075],
    ["M9", 317.428, 208.075],
    ["M9", 317.428, 211.075],
    ["M9", 317.428, 214.075],
    ["M9", 317.428, 217.075],
    ["M9", 317.428, 220.075],
    ["M9", 311.428, 208.075],
    ["M9", 311.428, 211.075],
    ["M9", 311.428, 214.075],
    ["M9", 311.428, 217.075],
    ["M9", 311.428, 220.075],
]
sources.VSS = [
    ["M9", 48.428, 33.075],
    ["M9", 48.428, 36.075],
    ["M9", 48.428, 39.075],
    ["M9", 48.428, 42.075],
    ["M9", 48.428, 45.075],
    ["M9", 42.428, 33.075],
    ["M9", 42.428, 36.075],
    ["M9", 42.428, 39.075],
    ["M9", 42.428, 42.075],
    ["M9", 42.428, 45.075],
    ["M9", 36.428, 33.075],
    ["M9", 36.428, 36.075],
    ["M9", 36.428, 39.075],
    ["M9", 36.428, 42.075],
    ["M9", 36.428, 45.075],
    ["M9", 48.428, 83.075],
    ["M9", 48.428, 86.075],
    ["M9", 48.428, 89.075],
    ["M9", 48.428, 92.075],
    ["M9", 48.428, 95.075],
    ["M9", 42.428, 83.075],
    ["M9", 42.428, 86.075],
    ["M9", 42.428, 89.075],
    ["M9", 42.428, 92.075],
    ["M9", 42.428, 95.075],
    ["M9", 36.428, 83.075],
    ["M9", 36.428, 86.075],
    ["M9", 36.428, 89.075],
    ["M9", 36.428, 92.075],
    ["M9", 36.428, 95.075],
    ["M9", 48.428, 133.075],
    ["M9", 48.428, 136.075],
    ["M9", 48.428, 139.075],
    ["M9", 48.428, 142.075],
    ["M9", 48.428, 145.075],
    ["M9", 42.428, 133.075],
    ["M9", 42.428, 136.075],
    ["M9", 42.428, 139.075],
    ["M9", 42.428, 142.075],
    ["M9", 42.428, 145.075],
    ["M9", 36.428, 133.075],
    ["M9", 36.428, 136.075],
    ["M9", 36.428, 139.075],
    ["M9", 36.428, 142.075],
    ["M9", 36.428, 145.075],
    ["M9", 48.428, 183.075],
    ["M9", 48.428, 186.075],
    ["M9", 48.428, 189.075],
    ["M9", 48.428, 192.075],
    ["M9", 48.428, 195.075],
    ["M9", 42.428, 183.075],
    ["M9", 42.428, 186.075],
    ["M9", 42.428, 189.075],
    ["M9", 42.428, 192.075],
    ["M9", 42.428, 195.075],
    ["M9", 36.428, 183.075],
    ["M9", 36.428, 186.075],
    ["M9", 36.428, 189.075],
    ["M9", 36.428, 192.075],
    ["M9", 36.428, 195.075],
    ["M9", 98.428, 33.075],
    ["M9", 98.428, 36.075],
    ["M9", 98.428, 39.075],
    ["M9", 98.428, 42.075],
    ["M9", 98.428, 45.075],
    ["M9", 92.428, 33.075],
    ["M9", 92.428, 36.075],
    ["M9", 92.428, 39.075],
    ["M9", 92.428, 42.075],
    ["M9", 92.428, 45.075],
    ["M9", 86.428, 33.075],
    ["M9", 86.428, 36.075],
    ["M9", 86.428, 39.075],
    ["M9", 86.428, 42.075],
    ["M9", 86.428, 45.075],
    ["M9", 98.428, 83.075],
    ["M9", 98.428, 86.075],
    ["M9", 98.428, 89.075],
    ["M9", 98.428, 92.075],
    ["M9", 98.428, 95.075],
    ["M9", 92.428, 83.075],
    ["M9", 92.428, 86.075],
    ["M9", 92.428, 89.075],
    ["M9", 92.428, 92.075],
    ["M9", 92.428, 95.075],
    ["M9", 86.428, 83.075],
    ["M9", 86.428, 86.075],
    ["M9", 86.428, 89.075],
    ["M9", 86.428, 92.075],
    ["M9", 86.428, 95.075],
    ["M9", 98.428, 133.075],
    ["M9", 98.428, 136.075],
    ["M9", 98.428, 139.075],
    ["M9", 98.428, 142.075],
    ["M9", 98.428, 145.075],
    ["M9", 92.428, 133.075],
    ["M9", 92.428, 136.075],
    ["M9", 92.428, 139.075],
    ["M9", 92.428, 142.075],
    ["M9", 92.428, 145.075],
    ["M9", 86.428, 133.075],
    ["M9", 86.428, 136.075],
    ["M9", 86.428, 139.075],
    ["M9", 86.428, 142.075],
    ["M9", 86.428, 145.075],
    ["M9", 98.428, 183.075],
    ["M9", 98.428, 186.075],
    ["M9", 98.428, 189.075],
    ["M9", 98.428, 192.075],
    ["M9", 98.428, 195.075],
    ["M9", 92.428, 183.075],
    ["M9", 92.428, 186.075],
    ["M9", 92.428, 189.075],
    ["M9", 92.428, 192.075],
    ["M9", 92.428, 195.075],
    ["M9", 86.428, 183.075],
    ["M9", 86.428, 186.075],
    ["M9", 86.428, 189.075],
    ["M9", 86.428, 192.075],
    ["M9", 86.428, 195.075],
    ["M9", 148.428, 33.075],
    ["M9", 148.428, 36.075],
    ["M9", 148.428, 39.075],
    ["M9", 148.428, 42.075],
    ["M9", 148.428, 45.075],
    ["M9", 142.428, 33.075],
    ["M9", 142.428, 36.075],
    ["M9", 142.428, 39.075],
    ["M9", 142.428, 42.075],
    ["M9", 142.428, 45.075],
    ["M9", 136.428, 33.075],
    ["M9", 136.428, 36.075],
    ["M9", 136.428, 39.075],
    ["M9", 136.428, 42.075],
    ["M9", 136.428, 45.075],
    ["M9", 148.428, 83.075],
    ["M9", 148.428, 86.075],
    ["M9", 148.428, 89.075],
    ["M9", 148.428, 92.075],
    ["M9", 148.428, 95.075],
    ["M9", 142.428, 83.075],
    ["M9", 142.428, 86.075],
    ["M9", 142.428, 89.075],
    ["M9", 142.428, 92.075],
    ["M9", 142.428, 95.075],
    ["M9", 136.428, 83.075],
    ["M9", 136.428, 86.075],
    ["M9", 136.428, 89.075],
    ["M9", 136.428, 92.075],
    ["M9", 136.428, 95.075],
    ["M9", 148.428, 133.075],
    ["M9", 148.428, 136.075],
    ["M9", 148.428, 139.075],
    ["M9", 148.428, 142.075],
    ["M9", 148.428, 145.075],
    ["M9", 142.428, 133.075],
    ["M9", 142.428, 136.075],
    ["M9", 142.428, 139.075],
    ["M9", 142.428, 142.075],
    ["M9", 142.428, 145.075],
    ["M9", 136.428, 133.075],
    ["M9", 136.428, 136.075],
    ["M9", 136.428, 139.075],
    ["M9", 136.428, 142.075],
    ["M9", 136.428, 145.075],
    ["M9", 148.428, 183.075],
    ["M9", 148.428, 186.075],
    ["M9", 148.428, 189.075],
    ["M9", 148.428, 192.075],
    ["M9", 148.428, 195.075],
    ["M9", 142.428, 183.075],
    ["M9", 142.428, 186.075],
    ["M9", 142.428, 189.075],
    ["M9", 142.428, 192.075],
    ["M9", 142.428, 195.075],
    ["M9", 136.428, 183.075],
    ["M9", 136.428, 186.075],
    ["M9", 136.428, 189.075],
    ["M9", 136.428, 192.075],
    ["M9", 136.428, 195.075],
    ["M9", 198.428, 33.075],
    ["M9", 198.428, 36.075],
    ["M9", 198.428, 39.075],
    ["M9", 198.428, 42.075],
    ["M9", 198.428, 45.075],
    ["M9", 192.428, 33.075],
    ["M9", 192.428, 36.075],
    ["M9", 192.428, 39.075],
    ["M9", 192.428, 42.075],
    ["M9", 192.428, 45.075],
    ["M9", 186.428, 33.075],
    ["M9", 186.428, 36.075],
    ["M9", 186.428, 39.075],
    ["M9", 186.428, 42.075],
    ["M9", 186.428, 45.075],
    ["M9", 198.428, 83.075],
    ["M9", 198.428, 86.075],
    ["M9", 198.428, 89.075],
    ["M9", 198.428, 92.075],
    ["M9", 198.428, 95.075],
    ["M9", 192.428, 83.075],
    ["M9", 192.428, 86.075],
    ["M9", 192.428, 89.075],
    ["M9", 192.428, 92.075],
    ["M9", 192.428, 95.075],
    ["M9", 186.428, 83.075],
    ["M9", 186.428, 86.075],
    ["M9", 186.428, 89.075],
    ["M9", 186.428, 92.075],
    ["M9", 186.428, 95.075],
    ["M9", 198.428, 133.075],
    ["M9", 198.428, 136.075],
    ["M9", 198.428, 139.075],
    ["M9", 198.428, 142.075],
    ["M9", 198.428, 145.075],
    ["M9", 192.428, 133.075],
    ["M9", 192.428, 136.075],
    ["M9", 192.428, 139.075],
    ["M9", 192.428, 142.075],
    ["M9", 192.428, 145.075],
    ["M9", 186.428, 133.075],
    ["M9", 186.428, 136.075],
    ["M9", 186.428, 139.075],
    ["M9", 186.428, 142.075],
    ["M9", 186.428, 145.075],
    ["M9", 198.428, 183.075],
    ["M9", 198.428, 186.075],
    ["M9", 198.428, 189.075],
    ["M9", 198.428, 192.075],
    ["M9", 198.428, 195.075],
    ["M9", 192.428, 183.075],
    ["M9", 192.428, 186.075],
    ["M9", 192.428, 189.075],
    ["M9", 192.428, 192.075],
    ["M9", 192.428, 195.075],
    ["M9", 186.428, 183.075],
    ["M9", 186.428, 186.075],
    ["M9", 186.428, 189.075],
    ["M9", 186.428, 192.075],
    ["M9", 186.428, 195.075],
    ["M9", 248.428, 33.075],
    ["M9", 248.428, 36.075],
    ["M9", 248.428, 39.075],
    ["M9", 248.428, 42.075],
    ["M9", 248.428, 45.075],
    ["M9", 242.428, 33.075],
    ["M9", 242.428, 36.075],
    ["M9", 242.428, 39.075],
    ["M9", 242.428, 42.075],
    ["M9", 242.428, 45.075],
    ["M9", 236.428, 33.075],
    ["M9", 236.428, 36.075],
    ["M9", 236.428, 39.075],
    ["M9", 236.428, 42.075],
    ["M9", 236.428, 45.075],
    ["M9", 248.428, 83.075],
    ["M9", 248.428, 86.075],
    ["M9", 248.428, 89.075],
    ["M9", 248.428, 92.075],
    ["M9", 248.428, 95.075],
    ["M9", 242.428, 83.075],
    ["M9", 242.428, 86.075],
    ["M9", 242.428, 89.075],
    ["M9", 242.428, 92.075],
    ["M9", 242.428, 95.075],
    ["M9", 236.428, 83.075],
    ["M9", 236.428, 86.075],
    ["M9", 236.428, 89.075],
    ["M9", 236.428, 92.075],
    ["M9", 236.428, 95.075],
    ["M9", 248.428, 133.075],
    ["M9", 248.428, 136.075],
    ["M9", 248.428, 139.075],
    ["M9", 248.428, 142.075],
    ["M9", 248.428, 145.075],
    ["M9", 242.428, 133.075],
    ["M9", 242.428, 136.075],
    ["M9", 242.428, 139.075],
    ["M9", 242.428, 142.075],
    ["M9", 242.428, 145.075],
    ["M9", 236.428, 133.075],
    ["M9", 236.428, 136.075],
    ["M9", 236.428, 139.075],
    ["M9", 236.428, 142.075],
    ["M9", 236.428, 145.075],
    ["M9", 248.428, 183.075],
    ["M9", 248.428, 186.075],
    ["M9", 248.428, 189.075],
    ["M9", 248.428, 192.075],
    ["M9", 248.428, 195.075],
    ["M9", 242.428, 183.075],
    ["M9", 242.428, 186.075],
    ["M9", 242.428, 189.075],
    ["M9", 242.428, 192.075],
    ["M9", 242.428, 195.075],
    ["M9", 236.428, 183.075],
    ["M9", 236.428, 186.075],
    ["M9", 236.428, 189.075],
    ["M9", 236.428, 192.075],
    ["M9", 236.428, 195.075],
    ["M9", 298.428, 33.075],
    ["M9", 298.428, 36.075],
    ["M9", 298.428, 39.075],
    ["M9", 298.428, 42.075],
    ["M9", 298.428, 45.075],
    ["M9", 292.428, 33.075],
    ["M9", 292.428, 36.075],
    ["M9", 292.428, 39.075],
    ["M9", 292.428, 42.075],
    ["M9", 292.428, 45.075],
    ["M9", 286.428, 33.075],
    ["M9", 286.428, 36.075],
    ["M9", 286.428, 39.075],
    ["M9", 286.428, 42.075],
    ["M9", 286.428, 45.075],
    ["M9", 298.428, 83.075],
    ["M9", 298.428, 86.075],
    ["M9", 298.428, 89.075],
    ["M9", 298.428, 92.075],
    ["M9", 298.428, 95.075],
    ["M9", 292.428, 83.075],
    ["M9", 292.428, 86.075],
    ["M9", 292.428, 89.075],
    ["M9", 292.428, 92.075],
    ["M9", 292.428, 95.075],
    ["M9", 286.428, 83.075],
    ["M9", 286.428, 86.075],
    ["M9", 286.428, 89.075],
    ["M9", 286.428, 92.075],
    ["M9", 286.428, 95.075],
    ["M9", 298.428, 133.075],
    ["M9", 298.428, 136.075],
    ["M9", 298.428, 139.075],
    ["M9", 298.428, 142.075],
    ["M9", 298.428, 145.075],
    ["M9", 292.428, 133.075],
    ["M9", 292.428, 136.075],
    ["M9", 292.428, 139.075],
    ["M9", 292.428, 142.075],
    ["M9", 292.428, 145.075],
    ["M9", 286.428, 133.075],
    ["M9", 286.428, 136.075],
    ["M9", 286.428, 139.075],
    ["M9", 286.428, 142.075],
    ["M9", 286.428, 145.075],
    ["M9", 298.428, 183.075],
    ["M9", 298.428, 186.075],
    ["M9", 298.428, 189.075],
    ["M9", 298.428, 192.075],
    ["M9", 298.428, 195.075],
    ["M9", 292.428, 183.075],
    ["M9", 292.428, 186.075],
    ["M9", 292.428, 189.075],
    ["M9", 292.428, 192.075],
    ["M9", 292.428, 195.075],
    ["M9", 286.428, 183.075],
    ["M9", 286.428, 186.075],
    ["M9", 286.428, 189.075],
    ["M9", 286.428, 192.075],
    ["M9", 286.428, 195.075],
    ["M9", 348.428, 33.075],
    ["M9", 348.428, 36.075],
    ["M9", 348.428, 39.075],
    ["M9", 348.428, 42.075],
    ["M9", 348.428, 45.075],
    ["M9", 342.428, 33.075],
    ["M9", 342.428, 36.075],
    ["M9", 342.428, 39.075],
    ["M9", 342.428, 42.075],
    ["M9", 342.428, 45.075],
    ["M9", 336.428, 33.075],
    ["M9", 336.428, 36.075],
    ["M9", 336.428, 39.075],
    ["M9", 336.428, 42.075],
    ["M9", 336.428, 45.075],
    ["M9", 348.428, 83.075],
    ["M9", 348.428, 86.075],
    ["M9", 348.428, 89.075],
    ["M9", 348.428, 92.075],
    ["M9", 348.428, 95.075],
    ["M9", 342.428, 83.075],
    ["M9", 342.428, 86.075],
    ["M9", 342.428, 89.075],
    ["M9", 342.428, 92.075],
    ["M9", 342.428, 95.075],
    ["M9", 336.428, 83.075],
    ["M9", 336.428, 86.075],
    ["M9", 336.428, 89.075],
    ["M9", 336.428, 92.075],
    ["M9", 336.428, 95.075],
    ["M9", 348.428, 133.075],
    ["M9", 348.428, 136.075],
    ["M9", 348.428, 139.075],
    ["M9", 348.428, 142.075],
    ["M9", 348.428, 145.075],
    ["M9", 342.428, 133.075],
    ["M9", 342.428, 136.075],
    ["M9", 342.428, 139.075],
    ["M9", 342.428, 142.075],
    ["M9", 342.428, 145.075],
    ["M9", 336.428, 133.075],
    ["M9", 336.428, 136.075],
    ["M9", 336.428, 139.075],
    ["M9", 336.428, 142.075],
    ["M9", 336.428, 145.075],
    ["M9", 348.428, 183.075],
    ["M9", 348.428, 186.075],
    ["M9", 348.428, 189.075],
    ["M9", 348.428, 192.075],
    ["M9", 348.428, 195.075],
    ["M9", 342.428, 183.075],
    ["M9", 342.428, 186.075],
    ["M9", 342.428, 189.075],
    ["M9", 342.428, 192.075],
    ["M9", 342.428, 195.075],
    ["M9", 336.428, 183.075],
    ["M9", 336.428, 186.075],
    ["M9", 336.428, 189.075],
    ["M9", 336.428, 192.075],
    ["M9", 336.428, 195.075],
]
